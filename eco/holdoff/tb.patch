diff --git a/tb/ctu_event_wrap_tb.sv b/tb/ctu_event_wrap_tb.sv
index 457ce41..5766912 100644
--- a/tb/ctu_event_wrap_tb.sv
+++ b/tb/ctu_event_wrap_tb.sv
@@ -9,11 +9,10 @@ module ctu_event_wrap_tb;
     .DEFAULT_TEST ("event_wrap")
   ) bench ();
 
-  // The preset goes in after the main reset has ended inside the design and
+  // The preset goes in after each main reset has ended inside the design and
   // before the run reads EVENT_NUMBER. A released variable keeps the forced
   // value until the design next counts.
-  initial begin
-    @(posedge bench.trig_rst_n);
+  always @(posedge bench.trig_rst_n) begin
     repeat (6) @(posedge bench.trig_clk);
     #1;
     force bench.dut.u_event_builder.event_number = 24'hFF_FFF8;
diff --git a/tb/ctu_model_pkg.sv b/tb/ctu_model_pkg.sv
index 6c97d9f..4775da4 100644
--- a/tb/ctu_model_pkg.sv
+++ b/tb/ctu_model_pkg.sv
@@ -21,6 +21,8 @@ package ctu_model_pkg;
   localparam bit [11:0] REG_EVENT_NUMBER  = 12'h018;
   localparam bit [11:0] REG_VETO_COUNT    = 12'h01C;
   localparam bit [11:0] REG_SECTOR_LATE   = 12'h020;
+  localparam bit [11:0] REG_HOLDOFF       = 12'h030;
+  localparam bit [11:0] REG_HOLDOFF_VETOES = 12'h034;
   localparam bit [11:0] REG_SUB_MASK      = 12'h040;
   localparam bit [11:0] REG_SUB_THRESHOLD = 12'h060;
 
@@ -40,6 +42,10 @@ package ctu_model_pkg;
   localparam bit [1:0] TYPE_TRIGGER   = 2'b01;
   localparam bit [1:0] TYPE_HEARTBEAT = 2'b10;
 
+  // pipeline cycles, without contention
+  localparam int MERGE_LATENCY = 7;
+  localparam int ACCEPT_STAGE = 3;
+
   function automatic bit [11:0] sector_address(int sector, bit [7:0] offset);
     return 12'(12'h100 * (sector + 1)) + 12'(offset);
   endfunction
@@ -89,6 +95,15 @@ package ctu_model_pkg;
     longint    serial;
   } entry_t;
 
+  typedef struct {
+    longint    serial;
+    longint    cycle;
+    bit [29:0] time_ns;
+    bit        accepted;
+    bit        by_holdoff;
+    bit        by_room;
+  } outcome_t;
+
   class ctu_model;
 
     // registers on the main clock
@@ -98,6 +113,7 @@ package ctu_model_pkg;
     bit [7:0]  window_width;
     bit [31:0] sub_mask [SUBARRAYS];
     bit [5:0]  sub_threshold [SUBARRAYS];
+    bit [15:0] holdoff;
     bit [7:0]  link_enable [SECTORS];
     bit [15:0] link_stall_timeout [SECTORS];
     bit [15:0] tag_timeout [SECTORS];
@@ -106,6 +122,7 @@ package ctu_model_pkg;
 
     // counters and sticky bits
     int unsigned veto_count;
+    int unsigned holdoff_vetoes;
     int unsigned sector_late [SECTORS];
     bit [3:0]    top_status;
     int unsigned late_count [TELESCOPES];
@@ -130,6 +147,16 @@ package ctu_model_pkg;
     longint    next_serial;
     longint    floor_serial;
 
+    // Camera hold-off, in the bench's cycles. A trigger that the merge passes
+    // when the word of cycle now is taken leaves the top merge MERGE_LATENCY
+    // cycles later, or one cycle after the trigger before it. That is exact
+    // where the words that release triggers come from the bench's own links
+    // and triggers meet only at the top merge, as in the hold-off runs.
+    longint    now;
+    longint    last_merge_cycle;
+    longint    holdoff_last;
+    outcome_t  outcomes [$];
+
     // events, store and tag queues
     bit [23:0] event_number;
     int        store_count;
@@ -154,6 +181,11 @@ package ctu_model_pkg;
       stall_timeout = 16'h0400;
       age_tick = 16'hFFFF;
       window_width = 8'h64;
+      holdoff = 0;
+      holdoff_vetoes = 0;
+      holdoff_last = -1;
+      last_merge_cycle = -1;
+      outcomes.delete();
       for (int j = 0; j < SUBARRAYS; j++) begin
         sub_mask[j] = 0;
         sub_threshold[j] = 0;
@@ -390,8 +422,13 @@ package ctu_model_pkg;
       bit [31:0] mask;
       bit [7:0] hits;
       longint serial;
+      longint merge_cycle;
+      outcome_t outcome;
 
       merged_triggers++;
+      merge_cycle = now + MERGE_LATENCY;
+      if (merge_cycle <= last_merge_cycle) merge_cycle = last_merge_cycle + 1;
+      last_merge_cycle = merge_cycle;
       foreach (window[e]) begin
         bit [29:0] age = time_ns - window[e].time_ns;
         if (age <= 30'(window_width)) kept.push_back(window[e]);
@@ -413,11 +450,20 @@ package ctu_model_pkg;
       if (hits == 0) return;
 
       floor_serial = serial;
-      if (vetoed(mask)) begin
+      outcome.serial = serial;
+      outcome.cycle = merge_cycle + ACCEPT_STAGE;
+      outcome.time_ns = time_ns;
+      outcome.by_room = vetoed(mask);
+      outcome.by_holdoff = outcome.cycle <= holdoff_last;
+      outcome.accepted = !outcome.by_room && !outcome.by_holdoff;
+      outcomes.push_back(outcome);
+      if (!outcome.accepted) begin
         veto_count++;
+        if (!outcome.by_room) holdoff_vetoes++;
         events_vetoed++;
         return;
       end
+      holdoff_last = outcome.cycle + longint'(holdoff);
       accept_event(time_ns, mask, hits);
     endfunction
 
@@ -499,6 +545,8 @@ package ctu_model_pkg;
           REG_STATUS: top_status &= ~data[3:0];
           REG_VETO_COUNT: veto_count = 0;
           [12'h020:12'h02C]: sector_late[word_address[3:2]] = 0;
+          REG_HOLDOFF: holdoff = data[15:0];
+          REG_HOLDOFF_VETOES: holdoff_vetoes = 0;
           [12'h040:12'h05C]: sub_mask[index] = data;
           [12'h060:12'h07C]: sub_threshold[index] = data[5:0];
           default: ;
@@ -542,6 +590,8 @@ package ctu_model_pkg;
           REG_EVENT_NUMBER: return 32'(event_number);
           REG_VETO_COUNT: return saturate(veto_count);
           [12'h020:12'h02C]: return saturate(sector_late[word_address[3:2]]);
+          REG_HOLDOFF: return 32'(holdoff);
+          REG_HOLDOFF_VETOES: return saturate(holdoff_vetoes);
           [12'h040:12'h05C]: return sub_mask[index];
           [12'h060:12'h07C]: return 32'(sub_threshold[index]);
           default: return 0;
@@ -582,6 +632,8 @@ package ctu_model_pkg;
           REG_EVENT_NUMBER: return "EVENT_NUMBER";
           REG_VETO_COUNT: return "VETO_COUNT";
           [12'h020:12'h02C]: return $sformatf("SECTOR_LATE[%0d]", word_address[3:2]);
+          REG_HOLDOFF: return "HOLDOFF";
+          REG_HOLDOFF_VETOES: return "HOLDOFF_VETOES";
           [12'h040:12'h05C]: return $sformatf("SUB_MASK[%0d]", word_address[4:2]);
           [12'h060:12'h07C]: return $sformatf("SUB_THRESHOLD[%0d]", word_address[4:2]);
           default: return $sformatf("unused 0x%03h", word_address);
@@ -612,7 +664,7 @@ package ctu_model_pkg;
       word_address = {address[11:2], 2'b00};
       if (word_address >= 12'h500) return 0;
       if (word_address < 12'h100)
-        return word_address inside {REG_STATUS, REG_EVENT_NUMBER, REG_VETO_COUNT, [12'h020:12'h02C]};
+        return word_address inside {REG_STATUS, REG_EVENT_NUMBER, REG_VETO_COUNT, [12'h020:12'h02C], REG_HOLDOFF_VETOES};
       offset = word_address[7:0];
       return offset inside {SREG_STATUS, [8'h40:8'h9C]};
     endfunction
diff --git a/tb/ctu_tb.sv b/tb/ctu_tb.sv
index 74f9e18..10d25d8 100644
--- a/tb/ctu_tb.sv
+++ b/tb/ctu_tb.sv
@@ -91,6 +91,14 @@ module ctu_tb #(
   ctu_model model_alt;
   // While set, accepted words bypass the models (see half_turn_probe)
   bit model_paused = 0;
+  // While set, accepted words wait for the models (see holdoff_write_race)
+  typedef struct {
+    longint    cycle;
+    int        telescope;
+    bit [31:0] word;
+  } deferred_word_t;
+  bit model_deferred = 0;
+  deferred_word_t deferred_words [$];
 
   // cameras on the trigger links
 
@@ -116,6 +124,9 @@ module ctu_tb #(
   int        mark_link [2] = '{-1, -1};
   bit [31:0] mark_word [2];
   longint    mark_cycle [2] = '{0, 0};
+  // cycles in which one link took its words
+  int        probe_link = -1;
+  longint    probe_cycles [$];
 
   // port traffic seen
 
@@ -181,6 +192,10 @@ module ctu_tb #(
 
   function automatic void model_accept(int telescope, bit [31:0] word);
     if (model_paused) return;
+    if (model_deferred) begin
+      deferred_words.push_back('{cycle, telescope, word});
+      return;
+    end
     model.accept_word(telescope, word);
     if (model_alt != null) model_alt.accept_word(telescope, word);
   endfunction
@@ -322,11 +337,11 @@ module ctu_tb #(
   endfunction
 
   // trigger sent by the camera when its clock reaches the stamp
-  function automatic void schedule_trigger(int telescope, bit [29:0] corrected);
+  function automatic void schedule_trigger(int telescope, bit [29:0] corrected, bit [1:0] kind = TYPE_TRIGGER);
     camera_word_t entry;
     bit [29:0] stamp;
     stamp = corrected - 30'(model.point_delay[telescope]);
-    entry.word = {TYPE_TRIGGER, stamp};
+    entry.word = {kind, stamp};
     entry.due = due_cycle(stamp);
     for (int i = camera_queue[telescope].size(); i >= 0; i--) begin
       if (i == 0 || camera_queue[telescope][i - 1].due <= entry.due) begin
@@ -422,6 +437,8 @@ module ctu_tb #(
   always @(posedge trig_clk) begin
     bit disturbed;
     cycle++;
+    model.now = cycle;
+    if (model_alt != null) model_alt.now = cycle;
     disturbed = main_reset_event || !trig_rst_n || !reset_applied;
     main_reset_event = 0;
 
@@ -459,6 +476,7 @@ module ctu_tb #(
                    word[31:30] == TYPE_TRIGGER ? "trigger" : word[31:30] == TYPE_HEARTBEAT ? "heartbeat" : "malformed",
                    word[29:0], word[29:0] + 30'(model.point_delay[k]));
         model_accept(k, word);
+        if (k == probe_link) probe_cycles.push_back(cycle);
         link_taken[k] = 1;
         camera_last_cycle[k] = cycle;
         camera_last_corrected[k] = word[29:0] + 30'(model.point_delay[k]);
@@ -733,6 +751,7 @@ module ctu_tb #(
       expect_register(REG_STATUS);
       expect_register(REG_EVENT_NUMBER);
       expect_register(REG_VETO_COUNT);
+      expect_register(REG_HOLDOFF_VETOES);
       for (int s = 0; s < SECTORS; s++) expect_register(REG_SECTOR_LATE + 12'(4 * s));
     endtask
 
@@ -747,6 +766,7 @@ module ctu_tb #(
       int index;
       if (address < 12'h100) begin
         if (address == REG_VETO_COUNT) return model.veto_count;
+        if (address == REG_HOLDOFF_VETOES) return model.holdoff_vetoes;
         return model.sector_late[address[3:2]];
       end
       offset = address[7:0];
@@ -2350,6 +2370,8 @@ module ctu_tb #(
       expect_register(12'h500);
       expect_register(12'h7FC);
       expect_register(12'hFFC);
+      expect_register_value(REG_HOLDOFF, 0);
+      expect_register_value(REG_HOLDOFF_VETOES, 0);
 
       // every writable top register, all ones then a distinct value
       for (int a = 0; a < 12'h100; a += 4) begin
@@ -2383,6 +2405,14 @@ module ctu_tb #(
       for (int s = 0; s < SECTORS; s++)
         for (int a = 0; a < 12'h100; a += 4) expect_register(sector_address(s, 8'(a)));
 
+      // HOLDOFF keeps [15:0]; a write of any value clears HOLDOFF_VETOES
+      register_write(REG_HOLDOFF, 32'hFFFF_FFFF);
+      expect_register_value(REG_HOLDOFF, 32'h0000_FFFF);
+      register_write(REG_HOLDOFF, 32'h8001_2345);
+      expect_register_value(REG_HOLDOFF, 32'h0000_2345);
+      register_write(REG_HOLDOFF_VETOES, 32'hFFFF_FFFF);
+      expect_register_value(REG_HOLDOFF_VETOES, 0);
+
       // RO, unused and ignored address bits
       register_write(REG_ID, 32'h0);
       expect_register(REG_ID);
@@ -2407,6 +2437,7 @@ module ctu_tb #(
       register_write(REG_STALL_TIMEOUT, 32'h400);
       register_write(REG_AGE_TICK, 32'hFFFF);
       register_write(REG_WINDOW_WIDTH, 32'h64);
+      register_write(REG_HOLDOFF, 0);
       for (int j = 0; j < SUBARRAYS; j++) set_subarray(j, 0, 0);
       for (int s = 0; s < SECTORS; s++) begin
         set_sector_register(s, SREG_LINK_ENABLE, 32'hFF);
@@ -3250,6 +3281,57 @@ module ctu_tb #(
       expect_register(REG_EVENT_NUMBER);
       expect_status();
       $display("event_wrap: %0d events, EVENT_NUMBER 0x%06h at the end", events, model.event_number);
+      holdoff_wrap();
+    endtask
+
+    // A hold-off of 3 running across the wrap, after trig_rst_n, which
+    // presets the counter again. Events 0xFFFFFE to 0x000001 are accepted,
+    // with two hold-off vetoes after each of the first three.
+    task holdoff_wrap();
+      bit [31:0] first_number;
+      int offsets [$];
+      string expected;
+      bit [7:0] numbers [4] = '{8'hFE, 8'hFF, 8'h00, 8'h01};
+      int first_record;
+
+      quiesce();
+      scoreboard(1);
+      main_reset_pulse();
+      wait_apb_ready();
+      start_links();
+      register_read(REG_EVENT_NUMBER, first_number);
+      if (first_number < 32'h00FF_FFF0 || first_number > 32'h00FF_FFFE) begin
+        fail($sformatf("event_wrap: EVENT_NUMBER reads 0x%06h after trig_rst_n, the counter was not preset again", first_number));
+        return;
+      end
+      model.event_number = first_number[23:0];
+      holdoff_links();
+
+      // up to 0xFFFFFD without a hold-off
+      expected = "";
+      for (int n = 0; n < 32'h00FF_FFFE - first_number; n++) begin
+        offsets.push_back(n);
+        expected = {expected, "A"};
+      end
+      if (offsets.size() > 0) holdoff_run(offsets, expected, "event_wrap: HOLDOFF 0 up to event 0xFFFFFD");
+
+      register_write(REG_HOLDOFF, 32'd3);
+      holdoff_run('{0, 1, 3, 4, 5, 7, 8, 10, 12}, "AHHAHHAHA", "event_wrap: HOLDOFF 3 across the wrap");
+
+      first_record = actual_records.size() - 4;
+      for (int e = 0; e < 4; e++)
+        assert (first_record >= 0 && actual_records[first_record + e][63:56] == numbers[e]
+                && actual_tags[0].size() == actual_records.size()
+                && actual_tags[0][first_record + e][31:8] == 24'(32'h00FF_FFFE + e))
+        else fail($sformatf("event_wrap: event %0d of the hold-off across the wrap is not numbered 0x%06h", e, 24'(32'h00FF_FFFE + e)));
+      expect_register_value(REG_EVENT_NUMBER, 32'h0000_0002);
+      expect_register_value(REG_VETO_COUNT, 32'd5);
+      expect_register_value(REG_HOLDOFF_VETOES, 32'd5);
+      assert (model.event_number == 24'h00_0002 && model.veto_count == 5 && model.holdoff_vetoes == 5)
+      else fail($sformatf("model: after the hold-off across the wrap, EVENT_NUMBER 0x%06h, VETO_COUNT %0d, HOLDOFF_VETOES %0d",
+                          model.event_number, model.veto_count, model.holdoff_vetoes));
+      register_write(REG_HOLDOFF, 0);
+      $display("event_wrap: hold-off across the wrap from 0x%06h, EVENT_NUMBER 0x%06h at the end", first_number, model.event_number);
     endtask
 
     // ---------------------------------------------------------------------
@@ -3299,6 +3381,658 @@ module ctu_tb #(
       expect_status();
     endtask
 
+    // ---------------------------------------------------------------------
+    // camera hold-off
+
+    // Words of a hold-off run: a word goes out at its cycle offset from the
+    // run's start and carries time step `step`, 256 ns apart, so that the
+    // time field of a record names the trigger that made it, plus `nudge` ns.
+    typedef struct {
+      int offset;
+      int telescope;
+      bit trigger;
+      int step;
+      int nudge;
+    } holdoff_word_t;
+
+    bit [29:0]     holdoff_base;
+    holdoff_word_t holdoff_words [$];
+    longint        holdoff_start;
+    int            holdoff_records_before;
+    bit [31:0]     holdoff_count_before [3];
+    int            holdoff_outcomes_before;
+
+    function bit [29:0] holdoff_step_time(int step);
+      return holdoff_base + 30'(256 * step);
+    endfunction
+
+    function void holdoff_word(int offset, int telescope, bit trigger, int step, int nudge = 0);
+      holdoff_word_t word;
+      word.offset = offset;
+      word.telescope = telescope;
+      word.trigger = trigger;
+      word.step = step;
+      word.nudge = nudge;
+      holdoff_words.push_back(word);
+    endfunction
+
+    // triggers on link 0 at the offsets, in time order
+    function void holdoff_stream(int offsets [$]);
+      foreach (offsets[i]) holdoff_word(offsets[i], 0, 1, i);
+    endfunction
+
+    // Link 0 alone holds the merge, and every trigger of link 0 or link 8 is
+    // a coincidence of its own. Sector 1, with link 8, is enabled at the top
+    // only in the runs that use it.
+    task holdoff_links();
+      bit [29:0] start_time;
+
+      cameras_auto(0);
+      wait_cameras_idle();
+      heartbeat_all(future(300));
+      wait_cameras_idle();
+      settle(40);
+      long_stall_timeouts();
+      clear_subarrays();
+      set_subarray(0, 32'h0000_0101, 1);
+      register_write(REG_SECTOR_ENABLE, 32'h1);
+      set_sector_register(0, SREG_LINK_ENABLE, 32'h01);
+      set_sector_register(1, SREG_LINK_ENABLE, 32'h01);
+      set_sector_register(1, SREG_TAG_TIMEOUT, 32'hFFFF);
+      set_sector_register(2, SREG_LINK_ENABLE, 32'h00);
+      set_sector_register(3, SREG_LINK_ENABLE, 32'h00);
+      start_time = future(1000);
+      holdoff_base = {start_time[29:8] + 22'd1, 8'h00};
+      probe_link = 0;
+    endtask
+
+    task read_holdoff_counts(output bit [31:0] counts [3]);
+      register_read(REG_VETO_COUNT, counts[0]);
+      register_read(REG_HOLDOFF_VETOES, counts[1]);
+      register_read(REG_EVENT_NUMBER, counts[2]);
+    endtask
+
+    // sends the queued words, starting a few cycles from now
+    task holdoff_send();
+      holdoff_records_before = actual_records.size();
+      holdoff_outcomes_before = model.outcomes.size();
+      read_holdoff_counts(holdoff_count_before);
+      probe_cycles.delete();
+      holdoff_start = cycle + 4;
+      foreach (holdoff_words[i])
+        push_word_at(holdoff_words[i].telescope, holdoff_words[i].trigger ? TYPE_TRIGGER : TYPE_HEARTBEAT,
+                     holdoff_step_time(holdoff_words[i].step) + 30'(holdoff_words[i].nudge),
+                     holdoff_start + holdoff_words[i].offset);
+    endtask
+
+    // Outcome of each trigger, in time order: A accepted, H vetoed by the
+    // hold-off alone, V vetoed by a full store or queue (with or without a
+    // hold-off), - no coincidence. Checked on the records, the counters and
+    // the model.
+    task holdoff_check(string expected, string label, int settle_cycles = 40);
+      int times [$];
+      int coincidences;
+      int last_step;
+      bit [29:0] run_base;
+      int link0_offsets [$];
+      int accepted;
+      int holdoff_only;
+      int vetoed;
+      int record;
+      bit [31:0] counts [3];
+
+      wait_cameras_idle();
+      settle(settle_cycles);
+      last_step = 0;
+      foreach (holdoff_words[i]) begin
+        if (holdoff_words[i].trigger) times.push_back(256 * holdoff_words[i].step + holdoff_words[i].nudge);
+        if (holdoff_words[i].step > last_step) last_step = holdoff_words[i].step;
+      end
+      times.sort();
+      run_base = holdoff_base;
+      holdoff_base += 30'(256 * (last_step + 1));
+      foreach (holdoff_words[i])
+        if (holdoff_words[i].telescope == 0) link0_offsets.push_back(holdoff_words[i].offset);
+      if (times.size() != expected.len()) begin
+        fail($sformatf("%s: bench fault, %0d triggers for %0d outcomes", label, times.size(), expected.len()));
+        return;
+      end
+
+      // each word of link 0 was taken in its own cycle
+      if (probe_cycles.size() != link0_offsets.size())
+        fail($sformatf("%s: link 0 took %0d of %0d words", label, probe_cycles.size(), link0_offsets.size()));
+      else
+        foreach (probe_cycles[i])
+          assert (probe_cycles[i] - probe_cycles[0] == link0_offsets[i] - link0_offsets[0])
+          else fail($sformatf("%s: bench fault, word %0d of link 0 taken at cycle %0d, %0d cycles after the first, planned %0d",
+                              label, i, probe_cycles[i], probe_cycles[i] - probe_cycles[0], link0_offsets[i] - link0_offsets[0]));
+
+      // records: one for each accepted trigger, numbered on
+      accepted = 0;
+      holdoff_only = 0;
+      vetoed = 0;
+      record = holdoff_records_before;
+      for (int i = 0; i < expected.len(); i++) begin
+        bit [29:0] trigger_time;
+        trigger_time = run_base + 30'(times[i]);
+        if (expected[i] == "-") continue;
+        if (expected[i] == "H") holdoff_only++;
+        if (expected[i] != "A") begin
+          vetoed++;
+          continue;
+        end
+        if (record >= actual_records.size()) begin
+          fail($sformatf("%s: trigger %0d should be accepted, no record for it", label, i));
+        end else begin
+          assert (actual_records[record][55:40] == trigger_time[23:8]
+                  && actual_records[record][63:56] == 8'(holdoff_count_before[2] + 32'(accepted)))
+          else fail($sformatf("%s: record %0d is %s, expected trigger %0d (time[23:8] 0x%04h) as event %0d",
+                              label, accepted, record_text(actual_records[record]), i, trigger_time[23:8],
+                              holdoff_count_before[2] + 32'(accepted)));
+          record++;
+        end
+        accepted++;
+      end
+      assert (actual_records.size() == holdoff_records_before + accepted)
+      else fail($sformatf("%s: %0d records, expected %0d (outcomes %s)", label,
+                          actual_records.size() - holdoff_records_before, accepted, expected));
+
+      // counters
+      read_holdoff_counts(counts);
+      assert (counts[0] == saturate(holdoff_count_before[0] + 32'(vetoed))
+              && counts[1] == saturate(holdoff_count_before[1] + 32'(holdoff_only))
+              && counts[2] == 32'(24'(holdoff_count_before[2] + 32'(accepted))))
+      else fail($sformatf("%s: VETO_COUNT %0d, HOLDOFF_VETOES %0d, EVENT_NUMBER %0d, expected %0d, %0d, %0d (outcomes %s)",
+                          label, counts[0], counts[1], counts[2], saturate(holdoff_count_before[0] + 32'(vetoed)),
+                          saturate(holdoff_count_before[1] + 32'(holdoff_only)), 24'(holdoff_count_before[2] + 32'(accepted)),
+                          expected));
+
+      // the model reaches the same outcomes
+      coincidences = accepted + vetoed;
+      if (model.outcomes.size() != holdoff_outcomes_before + coincidences) begin
+        fail($sformatf("model: %s gives %0d coincidences, specification says %0d", label,
+                       model.outcomes.size() - holdoff_outcomes_before, coincidences));
+      end else begin
+        int next;
+        next = holdoff_outcomes_before;
+        for (int i = 0; i < expected.len(); i++) begin
+          outcome_t outcome;
+          byte unsigned given;
+          if (expected[i] == "-") continue;
+          outcome = model.outcomes[next++];
+          given = outcome.accepted ? "A" : outcome.by_room ? "V" : "H";
+          assert (given == expected[i])
+          else fail($sformatf("model: %s, coincidence of trigger %0d is %s, specification says %s", label, i, given, expected[i]));
+        end
+      end
+      scoreboard(0);
+      holdoff_words.delete();
+    endtask
+
+    task holdoff_run(int offsets [$], string expected, string label);
+      holdoff_stream(offsets);
+      holdoff_send();
+      holdoff_check(expected, label);
+    endtask
+
+    // Sector 1's tag queue fills behind a held tag on link 8, with sector 0
+    // free at the top. The number of tags that the sector holds beyond its
+    // output register is found as in the veto run.
+    task holdoff_fill_queue();
+      bit [31:0] veto_read;
+      ctu_model chosen;
+
+      register_write(REG_HOLDOFF, 0);
+      register_write(REG_SECTOR_ENABLE, 32'h2);
+      tag_ready_percent[8] = 0;
+      model_alt = new model;
+      model_alt.queue_hidden[1] = 1;
+      for (int n = 0; n < QUEUE_TAGS + 20; n++) holdoff_word(2 * n, 8, 1, n);
+      holdoff_send();
+      wait_cameras_idle();
+      settle(60);
+      holdoff_words.delete();
+      holdoff_base += 30'(256 * (QUEUE_TAGS + 20));
+      register_read(REG_VETO_COUNT, veto_read);
+      if (model_matches(model) && model.veto_count == veto_read) chosen = model;
+      else if (model_matches(model_alt) && model_alt.veto_count == veto_read) chosen = model_alt;
+      else chosen = null;
+      if (chosen == null) begin
+        fail($sformatf("hold-off: sector 1's queue, VETO_COUNT %0d matches neither %0d nor %0d vetoes",
+                       veto_read, model.veto_count, model_alt.veto_count));
+        model_alt = null;
+      end else begin
+        model = chosen;
+        model_alt = null;
+      end
+      assert (model.veto_count > 0 && model.outcomes[model.outcomes.size() - 1].by_room)
+      else fail("hold-off: sector 1's queue did not fill");
+    endtask
+
+    // Sector 1's queue is full behind link 8: a veto of a coincidence of
+    // link 0 in the hold-off is the hold-off's alone, and one of link 8 is
+    // not. Both sectors hold the top merge, so each link shows a later word
+    // before the other's trigger, which then passes without waiting, except
+    // link 8's trigger, which waits for the heartbeat of link 0 in offset 5.
+    task holdoff_full_queue();
+      holdoff_fill_queue();
+      register_write(REG_SECTOR_ENABLE, 32'h3);
+      register_write(REG_HOLDOFF, 32'd5);
+      holdoff_word(0, 8, 1, 2);
+      holdoff_word(2, 0, 1, 0);
+      holdoff_word(3, 0, 1, 1);
+      holdoff_word(5, 0, 0, 3);
+      holdoff_word(6, 8, 0, 4, 200);
+      holdoff_word(8, 0, 1, 4);
+      holdoff_send();
+      holdoff_check("AHVA", "a full queue of sector 1 in a hold-off");
+      register_write(REG_SECTOR_ENABLE, 32'h1);
+      tag_ready_percent[8] = 100;
+      settle(QUEUE_TAGS * 2 + 200);
+      scoreboard(0);
+    endtask
+
+    // A trigger with no hit in the hold-off stays in the window: link 8's
+    // second trigger completes the event after the hold-off.
+    task holdoff_window_kept();
+      register_write(REG_SECTOR_ENABLE, 32'h3);
+      register_write(REG_SUB_THRESHOLD, 32'd2);
+      register_write(REG_HOLDOFF, 32'd20);
+      holdoff_word(0, 8, 1, 0);
+      holdoff_word(1, 0, 1, 0, 50);
+      holdoff_word(2, 8, 0, 0, 60);
+      holdoff_word(3, 8, 1, 2);
+      holdoff_word(5, 0, 0, 2, 10);
+      holdoff_word(29, 8, 0, 2, 80);
+      holdoff_word(30, 0, 1, 2, 60);
+      holdoff_send();
+      holdoff_check("-A-A", "a trigger without a hit in the hold-off");
+      assert (actual_records.size() >= 2 && actual_records[actual_records.size() - 1][31:0] == 32'h0000_0101)
+      else fail("a trigger without a hit in the hold-off: the event after it does not include telescope 8");
+      register_write(REG_SUB_THRESHOLD, 32'd1);
+      register_write(REG_SECTOR_ENABLE, 32'h1);
+    endtask
+
+    // A write to HOLDOFF that lands in a running hold-off, at a known distance
+    // from both ends: the running hold-off keeps its length.
+    task holdoff_write_running(int running, int written, int offsets [$], string expected, string label);
+      register_write(REG_HOLDOFF, 32'(running));
+      holdoff_stream(offsets);
+      holdoff_send();
+      while (probe_cycles.size() == 0) @(posedge trig_clk);
+      settle(12);
+      register_write(REG_HOLDOFF, 32'(written));
+      assert (cycle < probe_cycles[0] + 10 + running - 30)
+      else fail($sformatf("%s: bench fault, the write to HOLDOFF ended too late", label));
+      holdoff_check(expected, label);
+    endtask
+
+    // Writes that race an accepted event. Link 0 sends a trigger every cycle
+    // with HOLDOFF at `before`, so events are accepted every before + 1
+    // cycles, and HOLDOFF is written to `after` while the stream runs. The
+    // simulator's clock phases move the write's landing by about one cycle per
+    // trial against the stream, so it meets every cycle of an event's period,
+    // the accept cycle among them. The ports do not show the exact cycle in
+    // which the write lands, only that it lies within the APB access: the
+    // model takes the stream after the run, with the write placed before the
+    // first event whose spacing shows the new value.
+    task holdoff_write_race(int old_value, int new_value, int trial);
+      int triggers;
+      int accepted [$];
+      int first_new;
+      longint write_start;
+      longint write_end;
+      bit [31:0] read_data;
+      bit error;
+      bit completed;
+      int offsets [$];
+      string label;
+
+      label = $sformatf("HOLDOFF %0d to %0d in a stream, trial %0d", old_value, new_value, trial);
+      triggers = 24 * (old_value + 1) + 10 * (new_value + 1);
+      register_write(REG_HOLDOFF, 32'(old_value));
+      for (int i = 0; i < triggers; i++) offsets.push_back(i);
+      holdoff_stream(offsets);
+      holdoff_send();
+      model_deferred = 1;
+      while (probe_cycles.size() == 0) @(posedge trig_clk);
+      settle(8 * (old_value + 1) + trial);
+      #(real'(trial % 3) * 2.0 * pclk_half / 3.0);
+      write_start = cycle;
+      apb_transfer(1, REG_HOLDOFF, 32'(new_value), read_data, error, completed);
+      write_end = cycle;
+      assert (completed && !error)
+      else fail($sformatf("%s: write completed %0d PSLVERR %0d", label, completed, error));
+      wait_cameras_idle();
+      settle(40);
+
+      // triggers accepted, from the records' time fields
+      for (int r = holdoff_records_before; r < actual_records.size(); r++) begin
+        bit [15:0] step;
+        step = actual_records[r][55:40] - holdoff_base[23:8];
+        accepted.push_back(int'(step));
+      end
+      first_new = -1;
+      for (int e = 0; e + 1 < accepted.size(); e++) begin
+        int gap;
+        gap = accepted[e + 1] - accepted[e];
+        if (first_new < 0 && gap == new_value + 1) first_new = e;
+        assert (gap == (first_new < 0 ? old_value + 1 : new_value + 1))
+        else fail($sformatf("%s: events on triggers %0d and %0d, %0d cycles apart, expected %0d",
+                            label, accepted[e], accepted[e + 1], gap, first_new < 0 ? old_value + 1 : new_value + 1));
+      end
+      if (accepted.size() == 0 || accepted[0] != 0 || first_new < 1) begin
+        fail($sformatf("%s: %0d events, the first on trigger %0d, none or the first with the new value",
+                       label, accepted.size(), accepted.size() > 0 ? accepted[0] : -1));
+      end else begin
+        longint old_cycle;
+        longint new_cycle;
+        // cycle 3 of the last event with the old value and of the first with the new one
+        old_cycle = probe_cycles[accepted[first_new - 1]] + 10;
+        new_cycle = probe_cycles[accepted[first_new]] + 10;
+        $display("%s: write from cycle %0d to %0d, last old event in cycle %0d, first new in cycle %0d",
+                 label, write_start, write_end, old_cycle, new_cycle);
+        assert (new_cycle >= write_start && old_cycle < write_end)
+        else fail($sformatf("%s: the new value took effect between cycles %0d and %0d, outside the access (%0d to %0d)",
+                            label, old_cycle, new_cycle, write_start, write_end));
+      end
+
+      // the model takes the stream with the write in place
+      model_deferred = 0;
+      while (deferred_words.size() != 0) begin
+        deferred_word_t deferred;
+        deferred = deferred_words.pop_front();
+        if (first_new >= 1 && deferred.telescope == 0 && deferred.cycle == probe_cycles[accepted[first_new]])
+          model_register_write(REG_HOLDOFF, 32'(new_value));
+        model.now = deferred.cycle;
+        if (model_alt != null) model_alt.now = deferred.cycle;
+        model_accept(deferred.telescope, deferred.word);
+      end
+      model.now = cycle;
+      model_register_write(REG_HOLDOFF, 32'(new_value));
+      holdoff_base += 30'(256 * triggers);
+      holdoff_words.delete();
+      settle(new_value + 20);
+      scoreboard(0);
+      expect_register(REG_VETO_COUNT);
+      expect_register(REG_HOLDOFF_VETOES);
+      expect_register(REG_EVENT_NUMBER);
+    endtask
+
+    // The store fills with the DAQ port stopped; the event that takes its last
+    // place starts a hold-off, inside which every coincidence finds both.
+    task holdoff_full_store();
+      int offsets [$];
+      string expected;
+
+      register_write(REG_HOLDOFF, 32'd0);
+      daq_ready_percent = 0;
+      for (int n = 0; n < STORE_RECORDS - 1; n++) offsets.push_back(2 * n);
+      holdoff_stream(offsets);
+      holdoff_send();
+      wait_cameras_idle();
+      settle(40);
+      holdoff_words.delete();
+      holdoff_base += 30'(256 * (STORE_RECORDS - 1));
+      expect_register(REG_EVENT_NUMBER);
+
+      register_write(REG_HOLDOFF, 32'd20);
+      offsets.delete();
+      expected = "A";
+      for (int n = 0; n <= 25; n++) begin
+        offsets.push_back(n);
+        if (n > 0) expected = {expected, "V"};
+      end
+      holdoff_stream(offsets);
+      holdoff_send();
+      holdoff_records_before += STORE_RECORDS - 1;
+      wait_cameras_idle();
+      settle(40);
+      daq_ready_percent = 100;
+      holdoff_check(expected, "full store in a hold-off", STORE_RECORDS + 100);
+
+      // the vetoes by a full store started no hold-off
+      holdoff_run('{0, 1, 20, 21}, "AHHA", "after the full store");
+    endtask
+
+    // presetn alone in mid hold-off: the main clock's side goes on. A write
+    // of HOLDOFF cut by presetn lands whole or not at all, and either value
+    // gives the same outcomes here.
+    task holdoff_apb_reset();
+      bit [31:0] read_data;
+      bit error;
+      bit completed;
+
+      register_write(REG_HOLDOFF, 32'd3000);
+      holdoff_stream('{0, 1500, 2999, 3000, 3001, 3002});
+      holdoff_send();
+      while (probe_cycles.size() == 0) @(posedge trig_clk);
+      settle(100);
+      fork
+        apb_transfer(1, REG_HOLDOFF, 32'd2500, read_data, error, completed);
+        begin
+          repeat (4) @(negedge pclk);
+          apb_reset_pulse();
+        end
+      join
+      wait_apb_ready();
+      register_read(REG_HOLDOFF, read_data);
+      assert (read_data == 32'd3000 || read_data == 32'd2500)
+      else fail($sformatf("HOLDOFF reads %0d after a write of 2500 cut by presetn, expected 3000 or 2500", read_data));
+      model_register_write(REG_HOLDOFF, read_data);
+      register_write(REG_HOLDOFF, 32'd3000);
+      expect_register(REG_VETO_COUNT);
+      expect_register(REG_HOLDOFF_VETOES);
+      expect_register(REG_EVENT_NUMBER);
+      holdoff_check("AHHHAH", "presetn in a hold-off of 3000");
+      settle(3000);
+    endtask
+
+    // HOLDOFF at 0xFFFF with a trigger every cycle: HOLDOFF_VETOES reaches
+    // 0xFFFF in one hold-off and stays there. VETO_COUNT is cleared while it
+    // counts, then HOLDOFF_VETOES, each in a cycle of an increment.
+    task holdoff_saturation();
+      int triggers;
+
+      triggers = 65536 + 2000;
+      register_write(REG_HOLDOFF, 32'hFFFF);
+      register_write(REG_VETO_COUNT, 0);
+      register_write(REG_HOLDOFF_VETOES, 0);
+      for (int n = 0; n < triggers; n++) holdoff_word(n, 0, 1, n);
+      holdoff_send();
+      while (probe_cycles.size() < 30000) @(posedge trig_clk);
+      clear_counting(REG_VETO_COUNT);
+      while (probe_cycles.size() < 65600) @(posedge trig_clk);
+      expect_register_value(REG_HOLDOFF_VETOES, 32'hFFFF);
+      clear_counting(REG_HOLDOFF_VETOES);
+      wait_cameras_idle();
+      settle(40);
+      scoreboard(0);
+
+      // two events, 65536 cycles apart
+      assert (actual_records.size() == holdoff_records_before + 2
+              && actual_records[holdoff_records_before][55:40] == holdoff_base[23:8]
+              && actual_records[holdoff_records_before + 1][55:40] == holdoff_step_time(65536)[23:8])
+      else fail($sformatf("HOLDOFF 0xFFFF: %0d records, expected the triggers 0 and 65536",
+                          actual_records.size() - holdoff_records_before));
+      assert (model.outcomes.size() - holdoff_outcomes_before == triggers
+              && model.outcomes[holdoff_outcomes_before + 65535].by_holdoff
+              && model.outcomes[holdoff_outcomes_before + 65536].accepted)
+      else fail("model: HOLDOFF 0xFFFF does not end in cycle a + 65535");
+      assert (probe_cycles.size() == triggers && probe_cycles[65535] - probe_cycles[0] == 65535
+              && probe_cycles[65536] - probe_cycles[0] == 65536)
+      else fail("HOLDOFF 0xFFFF: bench fault, link 0 did not take triggers 65535 and 65536 in cycles a + H and a + H + 1");
+      expect_cleared_count(REG_VETO_COUNT, 60);
+      expect_cleared_count(REG_HOLDOFF_VETOES, 60);
+      holdoff_words.delete();
+      holdoff_base += 30'(256 * triggers);
+    endtask
+
+    // trig_rst_n alone in mid hold-off, with about 63,000 cycles of it left,
+    // while link 0 sends a trigger every cycle into it, and a write of
+    // HOLDOFF that the reset cuts
+    task holdoff_main_reset();
+      bit [31:0] read_data;
+      bit error;
+      bit completed;
+
+      holdoff_run('{0, 1, 2}, "HHH", "in the second hold-off of 0xFFFF");
+      for (int n = 0; n < 400; n++) holdoff_word(n, 0, 1, n);
+      holdoff_send();
+      holdoff_words.delete();
+      holdoff_base += 30'(256 * 400);
+      while (probe_cycles.size() < 100) @(posedge trig_clk);
+      fork
+        apb_transfer(1, REG_HOLDOFF, 32'd1234, read_data, error, completed);
+        begin
+          repeat (5) @(negedge pclk);
+          main_reset_pulse();
+        end
+      join
+      assert (completed && error)
+      else fail($sformatf("write of HOLDOFF cut by trig_rst_n: completed %0d PSLVERR %0d", completed, error));
+      wait_apb_ready();
+      expect_register_value(REG_HOLDOFF, 0);
+      expect_register_value(REG_HOLDOFF_VETOES, 0);
+      expect_register_value(REG_VETO_COUNT, 0);
+      expect_register_value(REG_EVENT_NUMBER, 0);
+
+      // The trigger held on link 0 through the reset is taken after it. Its
+      // stamp lies far ahead of the cameras' clock, so the clock moves past
+      // the cut stream, or the new triggers would be older than it.
+      set_camera_time(holdoff_base, 1);
+      start_links();
+      holdoff_links();
+      holdoff_run('{0, 1}, "AA", "first coincidences after trig_rst_n");
+      register_write(REG_HOLDOFF, 32'hFFFF);
+      holdoff_run('{0, 1, 2, 65535, 65536}, "AHHHA", "HOLDOFF 0xFFFF after trig_rst_n, lone coincidences at a + H and a + H + 1");
+    endtask
+
+    // trig_rst_n alone, at its least length, asserted in cycle `reset_at`
+    // counted from the accept cycle of the event on the first trigger. The
+    // first coincidences after it are judged without a hold-off.
+    task holdoff_edge_reset(int holdoff, int offsets [$], int reset_at, string label);
+      longint accept_cycle;
+
+      register_write(REG_HOLDOFF, 32'(holdoff));
+      holdoff_stream(offsets);
+      holdoff_send();
+      while (probe_cycles.size() < offsets.size()) @(posedge trig_clk);
+      accept_cycle = probe_cycles[0] + MERGE_LATENCY + ACCEPT_STAGE;
+
+      // a veto before the reset, so that HOLDOFF_VETOES reads 0 after it only if cleared
+      if (offsets.size() > 1) begin
+        wait (cycle >= probe_cycles[offsets.size() - 1] + MERGE_LATENCY + ACCEPT_STAGE + 2);
+        expect_register(REG_HOLDOFF_VETOES);
+        assert (model.holdoff_vetoes > 0)
+        else fail($sformatf("%s: model counts no hold-off veto before the reset", label));
+      end
+
+      // the bench counts a cycle at the edge that ends it
+      wait (cycle >= accept_cycle + reset_at - 1);
+      wait_clear_of_edges(main_reset_length());
+      assert (cycle == accept_cycle + reset_at - 1)
+      else fail($sformatf("%s: bench fault, trig_rst_n falls in cycle %0d, planned %0d", label, cycle + 1, accept_cycle + reset_at));
+      $display("%s: event in cycle %0d, trig_rst_n from cycle %0d", label, accept_cycle, cycle + 1);
+      main_reset_pulse();
+      holdoff_words.delete();
+      holdoff_base += 30'(256 * offsets.size());
+
+      wait_apb_ready();
+      expect_register_value(REG_HOLDOFF, 0);
+      expect_register_value(REG_HOLDOFF_VETOES, 0);
+      expect_register_value(REG_VETO_COUNT, 0);
+      expect_register_value(REG_EVENT_NUMBER, 0);
+      start_links();
+      holdoff_links();
+      holdoff_run('{0, 1}, "AA", {label, ", first coincidences after it"});
+      assert (actual_records.size() == 2 && actual_records[0][63:56] == 8'h00
+              && actual_tags[0].size() == 2 && actual_tags[0][0][31:8] == 24'h00_0000)
+      else fail($sformatf("%s: the first event after trig_rst_n is not numbered 0", label));
+    endtask
+
+    // Traffic at half the rated event rate on one telescope per sector, with
+    // a random HOLDOFF for each stretch. Every camera follows its trigger with
+    // a heartbeat, so each trigger leaves the top merge at a cycle that the
+    // model can count, with the four of an event queued one behind another.
+    task holdoff_traffic();
+      int telescopes [4] = '{3, 12, 21, 30};
+      bit [29:0] at;
+      int period;
+
+      long_stall_timeouts();
+      program_delays(997, 2);
+      set_subarray(0, 32'h4020_1008, 4);
+      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_LINK_ENABLE, 32'(1) << (telescopes[s] % LINKS));
+      at = future(400);
+      foreach (telescopes[s]) push_word(telescopes[s], TYPE_HEARTBEAT, at);
+      wait_cameras_idle();
+      settle(40);
+
+      period = 8;
+      for (int stretch = 0; stretch < 6; stretch++) begin
+        int holdoff;
+        holdoff = stretch == 0 ? 0 : $urandom_range(period * 13 - 1);
+        register_write(REG_HOLDOFF, 32'(holdoff));
+        at = future(400);
+        for (int g = 0; g < 150; g++) begin
+          bit [29:0] base_time;
+          base_time = at + 30'($rtoi($floor(real'(g) * real'(period) * 2.0 * trig_half)));
+          foreach (telescopes[p]) begin
+            schedule_trigger(telescopes[p], base_time + 30'(3 * ((p + g) % 4)));
+            schedule_trigger(telescopes[p], base_time + 30'd12, TYPE_HEARTBEAT);
+          end
+        end
+        wait_cameras_idle();
+        foreach (telescopes[p]) push_word(telescopes[p], TYPE_HEARTBEAT, future(20));
+        wait_cameras_idle();
+        settle(holdoff + 60);
+        scoreboard(0);
+        $display("hold-off traffic: HOLDOFF %0d, %0d events, %0d vetoes, %0d by hold-off", holdoff,
+                 model.events_accepted, model.veto_count, model.holdoff_vetoes);
+      end
+      expect_top_counters();
+      assert (model.holdoff_vetoes > 0 && model.events_accepted > 150)
+      else fail("model: the hold-off traffic gave no hold-off veto");
+      register_write(REG_HOLDOFF, 0);
+    endtask
+
+    task run_holdoff();
+      expect_register_value(REG_HOLDOFF, 0);
+      expect_register_value(REG_HOLDOFF_VETOES, 0);
+      holdoff_traffic();
+
+      holdoff_links();
+      register_write(REG_HOLDOFF, 32'd0);
+      holdoff_run('{0, 1, 2, 3}, "AAAA", "HOLDOFF 0");
+      register_write(REG_HOLDOFF, 32'd1);
+      holdoff_run('{0, 1, 2, 3, 4, 6, 7}, "AHAHAAH", "HOLDOFF 1");
+      register_write(REG_HOLDOFF, 32'd5);
+      holdoff_run('{0, 5, 6, 7, 12, 13}, "AHAHAH", "HOLDOFF 5, ends in the cycle of a coincidence");
+      register_write(REG_HOLDOFF, 32'd2);
+      holdoff_run('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, "AHHAHHAHHA", "HOLDOFF 2, back to back");
+      register_write(REG_HOLDOFF, 32'd40);
+      holdoff_run('{0, 39, 40, 41, 81, 82}, "AHHAHA", "HOLDOFF 40, event numbers across vetoes");
+      register_write(REG_HOLDOFF, 32'd3);
+      holdoff_run('{10, 11, 13, 14}, "AHHA", "example of the specification, HOLDOFF 3");
+      holdoff_full_queue();
+      holdoff_window_kept();
+
+      holdoff_write_running(200, 0, '{0, 199, 201, 202}, "AHAA", "HOLDOFF 200, 0 written in the hold-off");
+      holdoff_write_running(300, 7, '{0, 299, 301, 308, 309, 310}, "AHAHAH", "HOLDOFF 300, 7 written in the hold-off");
+      for (int trial = 0; trial < 8; trial++) holdoff_write_race(6, 2, trial);
+      for (int trial = 0; trial < 3; trial++) holdoff_write_race(0, 4, trial);
+      holdoff_write_race(3, 0, 0);
+
+      holdoff_full_store();
+      holdoff_apb_reset();
+      holdoff_edge_reset(32'hFFFF, '{0}, 0, "trig_rst_n in the accept cycle of a hold-off of 0xFFFF");
+      holdoff_edge_reset(60, '{0, 10}, 60, "trig_rst_n in the last cycle of a hold-off of 60");
+      holdoff_saturation();
+      holdoff_main_reset();
+      expect_top_counters();
+    endtask
+
   endclass
 
   // ---------------------------------------------------------------------
@@ -3327,8 +4061,10 @@ module ctu_tb #(
       "late": cycle_limit = 150000;
       "veto": cycle_limit = 150000;
       "tags": cycle_limit = 250000;
+      "holdoff": cycle_limit = 250000;
       default: cycle_limit = 100000;
     endcase
+    if ($test$plusargs("then=")) cycle_limit += 250000;
     if ($value$plusargs("max_cycles=%d", limit_override)) cycle_limit = limit_override;
     model = new;
     model_alt = null;
@@ -3381,10 +4117,25 @@ module ctu_tb #(
       "resets": steps.run_resets();
       "stress": steps.run_stress();
       "merge": steps.run_merge();
+      "holdoff": steps.run_holdoff();
       "event_wrap": steps.run_event_wrap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // a second test in the same run, after both resets
+    if ($value$plusargs("then=%s", test_name)) begin
+      $display("run %s follows, cycle %0d", test_name, cycle);
+      steps.quiesce();
+      steps.scoreboard(1);
+      steps.both_resets_pulse();
+      steps.start_links();
+      steps.wait_apb_ready();
+      case (test_name)
+        "holdoff": steps.run_holdoff();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
+
     steps.scoreboard(1);
     finished = 1;
     $display("FIGURE cycles %0d", cycle);
