diff --git a/tb/ctu_model_pkg.sv b/tb/ctu_model_pkg.sv
index 6c97d9f..7c1e94c 100644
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
@@ -130,6 +147,15 @@ package ctu_model_pkg;
     longint    next_serial;
     longint    floor_serial;
 
+    // Camera hold-off, in bench cycles: a trigger that the merge releases in
+    // cycle now is taken to leave the top merge MERGE_LATENCY cycles later, or
+    // one cycle after the previous merged trigger. This holds without
+    // contention, so the bench judges exact hold-off edges only there.
+    longint    now;
+    longint    last_merge_cycle;
+    longint    holdoff_last;
+    outcome_t  outcomes [$];
+
     // events, store and tag queues
     bit [23:0] event_number;
     int        store_count;
@@ -154,6 +180,11 @@ package ctu_model_pkg;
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
@@ -390,8 +421,13 @@ package ctu_model_pkg;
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
@@ -413,11 +449,20 @@ package ctu_model_pkg;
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
 
@@ -499,6 +544,8 @@ package ctu_model_pkg;
           REG_STATUS: top_status &= ~data[3:0];
           REG_VETO_COUNT: veto_count = 0;
           [12'h020:12'h02C]: sector_late[word_address[3:2]] = 0;
+          REG_HOLDOFF: holdoff = data[15:0];
+          REG_HOLDOFF_VETOES: holdoff_vetoes = 0;
           [12'h040:12'h05C]: sub_mask[index] = data;
           [12'h060:12'h07C]: sub_threshold[index] = data[5:0];
           default: ;
@@ -542,6 +589,8 @@ package ctu_model_pkg;
           REG_EVENT_NUMBER: return 32'(event_number);
           REG_VETO_COUNT: return saturate(veto_count);
           [12'h020:12'h02C]: return saturate(sector_late[word_address[3:2]]);
+          REG_HOLDOFF: return 32'(holdoff);
+          REG_HOLDOFF_VETOES: return saturate(holdoff_vetoes);
           [12'h040:12'h05C]: return sub_mask[index];
           [12'h060:12'h07C]: return 32'(sub_threshold[index]);
           default: return 0;
@@ -582,6 +631,8 @@ package ctu_model_pkg;
           REG_EVENT_NUMBER: return "EVENT_NUMBER";
           REG_VETO_COUNT: return "VETO_COUNT";
           [12'h020:12'h02C]: return $sformatf("SECTOR_LATE[%0d]", word_address[3:2]);
+          REG_HOLDOFF: return "HOLDOFF";
+          REG_HOLDOFF_VETOES: return "HOLDOFF_VETOES";
           [12'h040:12'h05C]: return $sformatf("SUB_MASK[%0d]", word_address[4:2]);
           [12'h060:12'h07C]: return $sformatf("SUB_THRESHOLD[%0d]", word_address[4:2]);
           default: return $sformatf("unused 0x%03h", word_address);
@@ -612,7 +663,7 @@ package ctu_model_pkg;
       word_address = {address[11:2], 2'b00};
       if (word_address >= 12'h500) return 0;
       if (word_address < 12'h100)
-        return word_address inside {REG_STATUS, REG_EVENT_NUMBER, REG_VETO_COUNT, [12'h020:12'h02C]};
+        return word_address inside {REG_STATUS, REG_EVENT_NUMBER, REG_VETO_COUNT, [12'h020:12'h02C], REG_HOLDOFF_VETOES};
       offset = word_address[7:0];
       return offset inside {SREG_STATUS, [8'h40:8'h9C]};
     endfunction
diff --git a/tb/ctu_tb.sv b/tb/ctu_tb.sv
index 74f9e18..a351cf3 100644
--- a/tb/ctu_tb.sv
+++ b/tb/ctu_tb.sv
@@ -422,6 +422,8 @@ module ctu_tb #(
   always @(posedge trig_clk) begin
     bit disturbed;
     cycle++;
+    model.now = cycle;
+    if (model_alt != null) model_alt.now = cycle;
     disturbed = main_reset_event || !trig_rst_n || !reset_applied;
     main_reset_event = 0;
 
