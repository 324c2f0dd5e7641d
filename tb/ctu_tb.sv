// Self-checking top-level testbench of ctu_top

module ctu_tb #(
  // the run without +test, for a top that instantiates the bench
  parameter string DEFAULT_TEST = "workload"
);

  timeunit 1ns;
  timeprecision 1ps;

  import ctu_model_pkg::*;

  // clocks, resets and ports

  real trig_period;
  real pclk_period;
  real scan_period;
  real trig_half;
  real pclk_half;

  logic trig_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic trig_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0;
  logic [3:0] scan_out;

  logic [31:0]   trg_valid = '0;
  logic [1023:0] trg_data = '0;
  logic [31:0]   trg_ready;
  logic [31:0]   tag_valid;
  logic [1023:0] tag_data;
  logic [31:0]   tag_ready = '1;
  logic          daq_valid;
  logic [63:0]   daq_data;
  logic          daq_ready = 1'b1;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  ctu_top dut (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .trg_valid   (trg_valid),
    .trg_data    (trg_data),
    .trg_ready   (trg_ready),
    .tag_valid   (tag_valid),
    .tag_data    (tag_data),
    .tag_ready   (tag_ready),
    .daq_valid   (daq_valid),
    .daq_data    (daq_data),
    .daq_ready   (daq_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // run state

  string  test_name;
  bit     verbose = 0;
  bit [31:0] watch_links = 0;
  int     seed;
  int     errors = 0;
  longint cycle = 0;
  longint cycle_limit;
  bit     finished = 0;

  ctu_model model;
  ctu_model model_alt;
  // While set, accepted words bypass the models (see half_turn_probe)
  bit model_paused = 0;

  // cameras on the trigger links

  typedef struct {
    bit [31:0] word;
    longint    due;
  } camera_word_t;

  camera_word_t camera_queue [TELESCOPES][$];
  bit        camera_auto [TELESCOPES];
  int        camera_interval [TELESCOPES];
  longint    camera_last_cycle [TELESCOPES];
  bit [29:0] camera_last_stamp [TELESCOPES];
  bit [29:0] camera_last_corrected [TELESCOPES];
  bit        link_taken [TELESCOPES];
  int        camera_malformed [TELESCOPES];
  bit [29:0] camera_base = 30'h0100_0000;
  int        heartbeat_cycles;

  longint    triggers_accepted = 0;
  longint    last_trigger_cycle [TELESCOPES];
  // two marked trigger words, whose acceptance times bound a rate measurement
  int        mark_link [2] = '{-1, -1};
  bit [31:0] mark_word [2];
  longint    mark_cycle [2] = '{0, 0};

  // port traffic seen

  bit [63:0] actual_records [$];
  longint    actual_record_cycles [$];
  int        records_checked = 0;
  bit [31:0] actual_tags [TELESCOPES][$];
  longint    actual_tag_cycles [TELESCOPES][$];
  int        tags_checked [TELESCOPES];

  bit        tag_shown [TELESCOPES];
  bit [31:0] tag_shown_data [TELESCOPES];
  longint    tag_rise_cycle [TELESCOPES];
  bit [23:0] last_tag_number [TELESCOPES];
  bit        last_tag_valid [TELESCOPES];
  bit [23:0] sector_seen_number [SECTORS];
  bit        sector_seen_valid [SECTORS];

  bit        daq_shown = 0;
  bit [63:0] daq_shown_data;
  bit [7:0]  last_record_number;
  bit [15:0] last_record_time;
  bit        last_record_valid = 0;

  // ready patterns of the sinks
  int        tag_ready_percent [TELESCOPES];
  int        daq_ready_percent = 100;

  // reset bookkeeping
  bit        main_reset_event = 0;
  bit        reset_applied = 0;
  bit        apb_reset_event = 0;
  int        apb_reset_count = 0;
  int        main_edges_after_release = 100;
  bit [31:0] ready_seen_after_release;
  int        apb_edges_after_release = 100;
  bit        checks_armed = 0;
  realtime   trig_edge_time = 0;
  realtime   pclk_edge_time = 0;

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string record_text(bit [63:0] record);
    return $sformatf("number %0d time[23:8] 0x%04h hits 0x%02h mask 0x%08h",
                     record[63:56], record[55:40], record[39:32], record[31:0]);
  endfunction

  function automatic string tag_text(bit [31:0] tag);
    return $sformatf("event %0d mask 0x%02h", tag[31:8], tag[7:0]);
  endfunction

  // model calls, mirrored to the alternative model while one exists

  function automatic void model_accept(int telescope, bit [31:0] word);
    if (model_paused) return;
    model.accept_word(telescope, word);
    if (model_alt != null) model_alt.accept_word(telescope, word);
  endfunction

  function automatic void model_register_write(bit [11:0] address, bit [31:0] data);
    model.register_write(address, data);
    if (model_alt != null) model_alt.register_write(address, data);
  endfunction

  function automatic void model_daq_taken();
    model.daq_taken();
    if (model_alt != null) model_alt.daq_taken();
  endfunction

  function automatic void model_tag_seen(int sector);
    model.tag_seen(sector);
    if (model_alt != null) model_alt.tag_seen(sector);
  endfunction

  function automatic void model_link_live(int telescope, bit live);
    model.set_link_live(telescope, live);
    if (model_alt != null) model_alt.set_link_live(telescope, live);
  endfunction

  function automatic void model_sector_live(int sector, bit live);
    model.set_sector_live(sector, live);
    if (model_alt != null) model_alt.set_sector_live(sector, live);
  endfunction

  // After a pause longer than 16 age ticks times may start again from any value.
  function automatic void model_age_out();
    model.age_out();
    if (model_alt != null) model_alt.age_out();
    last_record_valid = 0;
  endfunction

  function automatic void model_dead(int telescope, bit dead);
    model.set_dead(telescope, dead);
    if (model_alt != null) model_alt.set_dead(telescope, dead);
  endfunction

  // clocks

  initial begin
    trig_period = 13.333;
    pclk_period = 20.0;
    scan_period = 50.0;
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("scan_ns=%f", scan_period));
    void'($value$plusargs("period_ns=%f", trig_period));
    trig_half = $floor(trig_period * 500.0 + 0.5) / 1000.0;
    pclk_half = $floor(pclk_period * 500.0 + 0.5) / 1000.0;
    heartbeat_cycles = int'($floor(200.0 / (2.0 * trig_half)));
    fork
      forever #(trig_half) trig_clk = ~trig_clk;
      begin
        #(3.7);
        forever #(pclk_half) pclk = ~pclk;
      end
      begin
        #(1.3);
        forever #(scan_period / 2.0) scan_clk = ~scan_clk;
      end
    join_none
  end

  always @(trig_clk) trig_edge_time = $realtime;
  always @(pclk) pclk_edge_time = $realtime;
  always @(negedge trig_rst_n) begin
    main_reset_event = 1;
    reset_applied = 1;
  end
  always @(negedge presetn) begin
    apb_reset_event = 1;
    apb_reset_count++;
  end

  function automatic real edge_distance(realtime when, realtime last_edge, real half);
    real phase;
    phase = when - last_edge;
    phase = phase - half * $floor(phase / half);
    return phase < half - phase ? phase : half - phase;
  endfunction

  function automatic bit clear_of_edges(realtime when);
    return edge_distance(when, trig_edge_time, trig_half) >= 1.0
        && edge_distance(when, pclk_edge_time, pclk_half) >= 1.0;
  endfunction

  // Step forward until both the present time and the end of a pulse of the
  // given length lie at least 1 ns from every trig_clk and pclk edge.
  task automatic wait_clear_of_edges(real length);
    while (!(clear_of_edges($realtime) && clear_of_edges($realtime + length))) #(0.25);
  endtask

  // camera clock

  function automatic bit [29:0] camera_stamp(longint at_cycle);
    return camera_base + 30'($rtoi($floor(real'(at_cycle) * 2.0 * trig_half)));
  endfunction

  // With restart the cameras' clocks may step back, as after a camera restart.
  function automatic void set_camera_time(bit [29:0] stamp_now, bit restart = 0);
    camera_base = stamp_now - 30'($rtoi($floor(real'(cycle) * 2.0 * trig_half)));
    if (restart)
      for (int k = 0; k < TELESCOPES; k++) camera_last_stamp[k] = stamp_now;
  endfunction

  function automatic bit [29:0] corrected_now(int telescope);
    return camera_stamp(cycle) + 30'(model.point_delay[telescope]);
  endfunction

  function automatic longint due_cycle(bit [29:0] stamp);
    bit [29:0] offset;
    offset = stamp - camera_base;
    if (offset >= 30'h2000_0000) return 0;
    return longint'($ceil(real'(offset) / (2.0 * trig_half)));
  endfunction

  function automatic void push_word(int telescope, bit [1:0] kind, bit [29:0] corrected);
    camera_word_t entry;
    entry.word = {kind, corrected - 30'(model.point_delay[telescope])};
    entry.due = 0;
    camera_queue[telescope].push_back(entry);
  endfunction

  function automatic void push_word_at(int telescope, bit [1:0] kind, bit [29:0] corrected, longint due);
    camera_word_t entry;
    entry.word = {kind, corrected - 30'(model.point_delay[telescope])};
    entry.due = due;
    camera_queue[telescope].push_back(entry);
  endfunction

  function automatic void push_raw(int telescope, bit [31:0] word);
    camera_word_t entry;
    entry.word = word;
    entry.due = 0;
    camera_queue[telescope].push_back(entry);
  endfunction

  // trigger sent by the camera when its clock reaches the stamp
  function automatic void schedule_trigger(int telescope, bit [29:0] corrected);
    camera_word_t entry;
    bit [29:0] stamp;
    stamp = corrected - 30'(model.point_delay[telescope]);
    entry.word = {TYPE_TRIGGER, stamp};
    entry.due = due_cycle(stamp);
    for (int i = camera_queue[telescope].size(); i >= 0; i--) begin
      if (i == 0 || camera_queue[telescope][i - 1].due <= entry.due) begin
        camera_queue[telescope].insert(i, entry);
        break;
      end
    end
  endfunction

  // a corrected time that is still ahead of every camera's clock
  function automatic bit [29:0] future(int margin);
    int largest;
    largest = 0;
    for (int k = 0; k < TELESCOPES; k++)
      if (int'(model.point_delay[k]) > largest) largest = int'(model.point_delay[k]);
    return camera_stamp(cycle) + 30'(largest + margin);
  endfunction

  task automatic wait_link_sent(int telescope);
    while (camera_queue[telescope].size() != 0 || trg_valid[telescope]) @(posedge trig_clk);
  endtask

  task automatic wait_cameras_idle();
    while (!cameras_idle()) @(posedge trig_clk);
  endtask

  function automatic void heartbeat_all(bit [29:0] corrected);
    for (int k = 0; k < TELESCOPES; k++)
      if (model.link_enabled(k) && model.sector_enable[k / LINKS]) push_word(k, TYPE_HEARTBEAT, corrected);
  endfunction

  function automatic void cameras_auto(bit on);
    for (int k = 0; k < TELESCOPES; k++) camera_auto[k] = on;
  endfunction

  // every queued word has been taken; automatic heartbeats do not count
  function automatic bit cameras_idle();
    for (int k = 0; k < TELESCOPES; k++) begin
      if (camera_queue[k].size() != 0) return 0;
      if (trg_valid[k] && trg_data[32 * k + 31 -: 2] != TYPE_HEARTBEAT) return 0;
    end
    return 1;
  endfunction

  always @(negedge trig_clk) begin
    for (int k = 0; k < TELESCOPES; k++) begin
      if (link_taken[k]) begin
        trg_valid[k] = 1'b0;
        link_taken[k] = 0;
      end
      if (trg_valid[k]) continue;
      if (camera_queue[k].size() != 0 && camera_queue[k][0].due <= cycle) begin
        camera_word_t entry;
        entry = camera_queue[k].pop_front();
        trg_data[32 * k +: 32] = entry.word;
        trg_valid[k] = 1'b1;
        camera_last_stamp[k] = entry.word[29:0];
      end else if (camera_malformed[k] > 0) begin
        trg_data[32 * k +: 32] = {camera_malformed[k][0] ? 2'b11 : 2'b00, 30'(camera_malformed[k])};
        trg_valid[k] = 1'b1;
        camera_malformed[k]--;
      end else if (camera_auto[k] && cycle - camera_last_cycle[k] >= camera_interval[k]) begin
        bit [29:0] stamp;
        stamp = camera_stamp(cycle);
        if (earlier(stamp, camera_last_stamp[k])) stamp = camera_last_stamp[k];
        trg_data[32 * k +: 32] = {TYPE_HEARTBEAT, stamp};
        trg_valid[k] = 1'b1;
        camera_last_stamp[k] = stamp;
      end
    end
  end

  // sinks

  always @(negedge trig_clk) begin
    for (int k = 0; k < TELESCOPES; k++)
      tag_ready[k] = tag_ready_percent[k] >= 100 ? 1'b1
                   : tag_ready_percent[k] <= 0 ? 1'b0
                   : ($urandom_range(99) < tag_ready_percent[k]);
    daq_ready = daq_ready_percent >= 100 ? 1'b1
              : daq_ready_percent <= 0 ? 1'b0
              : ($urandom_range(99) < daq_ready_percent);
  end

  // monitors and port protocol checks

  function automatic bit number_after(bit [23:0] newer, bit [23:0] older);
    bit [23:0] step;
    step = newer - older;
    return step != 0 && step < 24'h80_0000;
  endfunction

  always @(posedge trig_clk) begin
    bit disturbed;
    cycle++;
    disturbed = main_reset_event || !trig_rst_n || !reset_applied;
    main_reset_event = 0;

    // outputs while the main clock's logic is in reset
    if (!trig_rst_n) begin
      main_edges_after_release = 0;
      ready_seen_after_release = '0;
      if (checks_armed) begin
        assert (trg_ready === '0 && tag_valid === '0 && daq_valid === 1'b0)
        else fail($sformatf("outputs not low while trig_rst_n is low: trg_ready 0x%08h tag_valid 0x%08h daq_valid %b",
                            trg_ready, tag_valid, daq_valid));
      end
    end else if (main_edges_after_release < 100) begin
      main_edges_after_release++;
      if (main_edges_after_release <= 3) begin
        assert (trg_ready === '0 && tag_valid === '0 && daq_valid === 1'b0)
        else fail($sformatf("outputs rose before the third trig_clk edge after reset release (edge %0d): trg_ready 0x%08h tag_valid 0x%08h daq_valid %b",
                            main_edges_after_release - 1, trg_ready, tag_valid, daq_valid));
      end else if (main_edges_after_release <= 7) begin
        ready_seen_after_release |= trg_ready;
        if (main_edges_after_release == 7)
          assert (ready_seen_after_release === '1)
          else fail($sformatf("trg_ready not high by the sixth trig_clk edge after reset release: seen 0x%08h",
                              ready_seen_after_release));
      end
    end

    // trigger links
    for (int k = 0; k < TELESCOPES; k++) begin
      if (trg_valid[k] && trg_ready[k] === 1'b1) begin
        bit [31:0] word;
        word = trg_data[32 * k +: 32];
        if (verbose && watch_links[k])
          $display("cycle %0d: link %0d takes %s 0x%08h, corrected 0x%08h", cycle, k,
                   word[31:30] == TYPE_TRIGGER ? "trigger" : word[31:30] == TYPE_HEARTBEAT ? "heartbeat" : "malformed",
                   word[29:0], word[29:0] + 30'(model.point_delay[k]));
        model_accept(k, word);
        link_taken[k] = 1;
        camera_last_cycle[k] = cycle;
        camera_last_corrected[k] = word[29:0] + 30'(model.point_delay[k]);
        if (word[31:30] == TYPE_TRIGGER) begin
          triggers_accepted++;
          last_trigger_cycle[k] = cycle;
          for (int m = 0; m < 2; m++)
            if (k == mark_link[m] && word == mark_word[m]) mark_cycle[m] = cycle;
        end
      end
    end

    // tag links
    for (int k = 0; k < TELESCOPES; k++) begin
      if (disturbed) begin
        tag_shown[k] = 0;
      end else if (tag_valid[k] === 1'b1) begin
        bit [31:0] tag;
        tag = tag_data[32 * k +: 32];
        if (tag_shown[k]) begin
          assert (tag === tag_shown_data[k])
          else fail($sformatf("tag link %0d: data changed from %s to %s while tag_ready was low",
                              k, tag_text(tag_shown_data[k]), tag_text(tag)));
        end else begin
          int sector;
          sector = k / LINKS;
          tag_rise_cycle[k] = cycle;
          tag_shown_data[k] = tag;
          if (verbose && watch_links[k])
            $display("cycle %0d: tag link %0d shows %s, tag_ready %b", cycle, k, tag_text(tag), tag_ready[k]);
          assert (tag[k % LINKS] === 1'b1)
          else fail($sformatf("tag link %0d got %s, whose mask does not include the link", k, tag_text(tag)));
          if (!sector_seen_valid[sector] || number_after(tag[31:8], sector_seen_number[sector])) begin
            sector_seen_number[sector] = tag[31:8];
            sector_seen_valid[sector] = 1;
            model_tag_seen(sector);
          end
        end
        if (tag_ready[k] === 1'b1) begin
          if (verbose && watch_links[k])
            $display("cycle %0d: tag link %0d takes %s", cycle, k, tag_text(tag));
          assert (!last_tag_valid[k] || number_after(tag[31:8], last_tag_number[k]))
          else fail($sformatf("tag link %0d: event %0d after event %0d, out of event order",
                              k, tag[31:8], last_tag_number[k]));
          last_tag_number[k] = tag[31:8];
          last_tag_valid[k] = 1;
          actual_tags[k].push_back(tag);
          actual_tag_cycles[k].push_back(cycle);
          tag_shown[k] = 0;
        end else begin
          tag_shown[k] = 1;
        end
      end else begin
        assert (!tag_shown[k] || tag_valid[k] === 1'b1)
        else fail($sformatf("tag link %0d: tag_valid fell before the tag %s was taken", k, tag_text(tag_shown_data[k])));
        tag_shown[k] = 0;
      end
    end

    // DAQ port
    if (disturbed) begin
      daq_shown = 0;
    end else if (daq_valid === 1'b1) begin
      if (daq_shown)
        assert (daq_data === daq_shown_data)
        else fail($sformatf("DAQ data changed from %s to %s while daq_ready was low",
                            record_text(daq_shown_data), record_text(daq_data)));
      daq_shown_data = daq_data;
      if (daq_ready) begin
        bit [15:0] step;
        step = daq_data[55:40] - last_record_time;
        assert (!last_record_valid || daq_data[63:56] == last_record_number + 8'd1)
        else fail($sformatf("DAQ record number %0d follows %0d", daq_data[63:56], last_record_number));
        assert (!last_record_valid || step < 16'h8000)
        else fail($sformatf("DAQ event time went backwards: time[23:8] 0x%04h after 0x%04h",
                            daq_data[55:40], last_record_time));
        last_record_number = daq_data[63:56];
        last_record_time = daq_data[55:40];
        last_record_valid = 1;
        actual_records.push_back(daq_data);
        actual_record_cycles.push_back(cycle);
        model_daq_taken();
        daq_shown = 0;
      end else begin
        daq_shown = 1;
      end
    end else begin
      assert (!daq_shown)
      else fail($sformatf("daq_valid fell before the record %s was taken", record_text(daq_shown_data)));
      daq_shown = 0;
    end

    // the bench's own trigger links keep valid/ready
    for (int k = 0; k < TELESCOPES; k++)
      if (trg_valid[k] && trg_ready[k] !== 1'b1 && !link_taken[k])
        camera_hold_check(k);

    if (cycle >= cycle_limit && !finished) begin
      fail($sformatf("watchdog: run did not finish within %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  bit [31:0] held_trigger_word [TELESCOPES];
  bit        held_trigger [TELESCOPES];

  function automatic void camera_hold_check(int k);
    held_trigger_word[k] = trg_data[32 * k +: 32];
    held_trigger[k] = 1;
  endfunction

  always @(negedge trig_clk) begin
    for (int k = 0; k < TELESCOPES; k++) begin
      if (held_trigger[k])
        assert (trg_valid[k] && trg_data[32 * k +: 32] == held_trigger_word[k])
        else fail($sformatf("bench fault: trigger link %0d changed a word that was not taken", k));
      held_trigger[k] = 0;
    end
  end

  // APB pready in reset, and the master's own protocol

  bit        apb_setup_seen = 0;
  bit        apb_wait_seen = 0;
  bit [44:0] apb_request;

  always @(posedge pclk) begin
    bit apb_disturbed;
    apb_disturbed = apb_reset_event || !presetn;
    apb_reset_event = 0;
    if (!presetn) begin
      apb_edges_after_release = 0;
      if (checks_armed)
        assert (apb_pready === 1'b0)
        else fail("apb_pready high while presetn is low");
    end else if (apb_edges_after_release < 100) begin
      apb_edges_after_release++;
      if (apb_edges_after_release <= 2)
        assert (apb_pready === 1'b0)
        else fail($sformatf("apb_pready high before the second pclk edge after presetn release (edge %0d)",
                            apb_edges_after_release - 1));
    end
    if (!apb_disturbed && (apb_setup_seen || apb_wait_seen))
      assert (apb_psel && apb_penable && apb_request == {apb_pwrite, apb_paddr, apb_pwdata})
      else fail("bench fault: APB request changed during a transfer");
    apb_setup_seen = apb_psel && !apb_penable;
    apb_wait_seen = apb_psel && apb_penable && apb_pready !== 1'b1;
    apb_request = {apb_pwrite, apb_paddr, apb_pwdata};
  end

  // APB response outputs, while armed: they may change only in the time step
  // of a pclk rising edge, apart from the clear by presetn

  bit      response_watch = 0;
  int      response_glitches = 0;
  realtime pclk_rise_time = -1.0;

  always @(posedge pclk) pclk_rise_time = $realtime;

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (response_watch && presetn && $realtime != pclk_rise_time) begin
      response_glitches++;
      fail($sformatf("APB response changed between pclk edges, %0.3f ns after the last rising edge: pready %b pslverr %b prdata 0x%08h",
                     $realtime - pclk_rise_time, apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // Probe of the APB bridge
  // The reset_split run needs the bridge's state and a way to impose a split
  // of its registers, which no port shows. Its own check supplies them from a
  // top of its own around this bench (ctu_reset_split_tb), which keeps these
  // variables up to date and applies a split on split_request. The sign-off
  // runs this bench without that top, and reset_split then fails.
  bit probe_present = 0;
  int main_requests = 0;
  int bridge_state = 0;
  bit bridge_acknowledged = 0;
  bit bridge_waiting = 0;
  bit split_lost = 0;
  event split_request;

  // Test steps sit in a class so that each one is compiled once, not copied
  // into every place that calls it.
  class test_steps;

    // APB master

    realtime apb_end_time;

    // One transfer. With start_now the setup phase is driven at once, so that
    // the next pclk edge samples it; otherwise at the next falling edge.
    task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output bit error, output bit completed,
                                input bit start_now = 0);
      int waited;
      int resets_at_start;
      resets_at_start = apb_reset_count;
      if (!start_now) @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      @(negedge pclk);
      apb_penable = 1'b1;
      completed = 0;
      error = 0;
      read_data = 0;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn || apb_reset_count != resets_at_start) break;
        if (apb_pready === 1'b1) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          completed = 1;
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB access to 0x%03h (%s) did not complete", address, model.register_name(address)));
          break;
        end
      end
      apb_end_time = $realtime;
      if (presetn) @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (completed && error && !write)
        assert (read_data == 0)
        else fail($sformatf("read of 0x%03h ended with PSLVERR but returned 0x%08h, not 0", address, read_data));
    endtask

    task register_write(bit [11:0] address, bit [31:0] data);
      bit [31:0] read_data;
      bit error;
      bit completed;
      apb_transfer(1, address, data, read_data, error, completed);
      if (!completed || error) begin
        fail($sformatf("write of 0x%08h to %s: completed %0d PSLVERR %0d", data, model.register_name(address), completed, error));
        return;
      end
      model_register_write(address, data);
    endtask

    task register_read(bit [11:0] address, output bit [31:0] data);
      bit error;
      bit completed;
      apb_transfer(0, address, 0, data, error, completed);
      if (!completed || error)
        fail($sformatf("read of %s: completed %0d PSLVERR %0d", model.register_name(address), completed, error));
    endtask

    task expect_register(bit [11:0] address);
      bit [31:0] data;
      bit [31:0] expected;
      register_read(address, data);
      expected = model.register_value(address);
      assert (data === expected)
      else fail($sformatf("register %s (0x%03h) reads 0x%08h, expected 0x%08h",
                          model.register_name(address), address, data, expected));
    endtask

    task expect_register_value(bit [11:0] address, bit [31:0] expected);
      bit [31:0] data;
      register_read(address, data);
      assert (data === expected)
      else fail($sformatf("register %s (0x%03h) reads 0x%08h, expected 0x%08h",
                          model.register_name(address), address, data, expected));
    endtask

    task set_sector_register(int sector, bit [7:0] offset, bit [31:0] data);
      register_write(sector_address(sector, offset), data);
    endtask

    task set_point_delay(int telescope, bit [15:0] delay);
      set_sector_register(telescope / LINKS, SREG_POINT_DELAY + 8'(4 * (telescope % LINKS)), 32'(delay));
    endtask

    task set_subarray(int index, bit [31:0] mask, int threshold);
      register_write(REG_SUB_MASK + 12'(4 * index), mask);
      register_write(REG_SUB_THRESHOLD + 12'(4 * index), 32'(threshold));
    endtask

    task clear_subarrays();
      for (int j = 0; j < SUBARRAYS; j++)
        if (model.sub_threshold[j] != 0) register_write(REG_SUB_THRESHOLD + 12'(4 * j), 0);
    endtask

    // counters and status of every link, compared with the model
    task expect_link_counters(int sector);
      expect_register(sector_address(sector, SREG_STATUS));
      for (int i = 0; i < LINKS; i++) begin
        expect_register(sector_address(sector, SREG_LATE_COUNT + 8'(4 * i)));
        expect_register(sector_address(sector, SREG_TAG_DROPS + 8'(4 * i)));
        expect_register(sector_address(sector, SREG_TYPE_ERRORS + 8'(4 * i)));
      end
    endtask

    task expect_top_counters();
      expect_register(REG_STATUS);
      expect_register(REG_EVENT_NUMBER);
      expect_register(REG_VETO_COUNT);
      for (int s = 0; s < SECTORS; s++) expect_register(REG_SECTOR_LATE + 12'(4 * s));
    endtask

    task expect_status();
      expect_top_counters();
      for (int s = 0; s < SECTORS; s++) expect_register(sector_address(s, SREG_STATUS));
    endtask

    // counters without saturation, as the model has counted them
    function int unsigned model_count(bit [11:0] address);
      bit [7:0] offset;
      int index;
      if (address < 12'h100) begin
        if (address == REG_VETO_COUNT) return model.veto_count;
        return model.sector_late[address[3:2]];
      end
      offset = address[7:0];
      index = (int'(address[11:8]) - 1) * LINKS + int'(offset[4:2]);
      if (offset >= SREG_TYPE_ERRORS) return model.type_errors[index];
      if (offset >= SREG_TAG_DROPS) return model.tag_drops[index];
      return model.late_count[index];
    endfunction

    // A counter cleared while it is still counting, once a cycle or nearly:
    // the clear must win over an increment in the same cycle, so it restarts
    // from 0 and not from 0xFFFF. The model cannot tell the cycle of the
    // write, so it gets the count that was read and is then held to it.
    int unsigned clear_start [$];
    int unsigned clear_end [$];

    task clear_counting(bit [11:0] address);
      bit [31:0] read_data;
      bit error;
      bit completed;
      clear_start.push_back(model_count(address));
      apb_transfer(1, address, 0, read_data, error, completed);
      clear_end.push_back(model_count(address));
      assert (completed && !error)
      else fail($sformatf("clear of %s: completed %0d PSLVERR %0d", model.register_name(address), completed, error));
    endtask

    // after the increments have stopped, in the order of the clears
    task expect_cleared_count(bit [11:0] address, int slack);
      bit [31:0] data;
      int unsigned total;
      int unsigned least;
      int unsigned most;
      total = model_count(address);
      least = total - clear_end.pop_front();
      most = total - clear_start.pop_front() + slack;
      register_read(address, data);
      assert (data >= least && data <= most && data != 32'hFFFF)
      else fail($sformatf("%s reads 0x%04h after a clear while it counted, expected %0d to %0d",
                          model.register_name(address), data, least, most));
      register_write(address, 0);
    endtask

    // scoreboard

    function void scoreboard(bit complete);
      while (records_checked < actual_records.size()) begin
        if (records_checked >= model.expected_records.size())
          fail($sformatf("DAQ record %0d at cycle %0d was not expected: %s",
                         records_checked, actual_record_cycles[records_checked], record_text(actual_records[records_checked])));
        else
          assert (actual_records[records_checked] === model.expected_records[records_checked])
          else fail($sformatf("DAQ record %0d at cycle %0d: expected %s, design gave %s",
                              records_checked, actual_record_cycles[records_checked],
                              record_text(model.expected_records[records_checked]),
                              record_text(actual_records[records_checked])));
        records_checked++;
      end
      if (complete && model.expected_records.size() > records_checked)
        fail($sformatf("%0d DAQ records missing, first %s",
                       model.expected_records.size() - records_checked, record_text(model.expected_records[records_checked])));
      for (int k = 0; k < TELESCOPES; k++) begin
        while (tags_checked[k] < actual_tags[k].size()) begin
          if (tags_checked[k] >= model.expected_tags[k].size())
            fail($sformatf("tag link %0d: tag %0d at cycle %0d was not expected: %s",
                           k, tags_checked[k], actual_tag_cycles[k][tags_checked[k]], tag_text(actual_tags[k][tags_checked[k]])));
          else
            assert (actual_tags[k][tags_checked[k]] === model.expected_tags[k][tags_checked[k]])
            else fail($sformatf("tag link %0d: tag %0d at cycle %0d: expected %s, design gave %s",
                                k, tags_checked[k], actual_tag_cycles[k][tags_checked[k]],
                                tag_text(model.expected_tags[k][tags_checked[k]]), tag_text(actual_tags[k][tags_checked[k]])));
          tags_checked[k]++;
        end
        if (complete && model.expected_tags[k].size() > tags_checked[k])
          fail($sformatf("tag link %0d: %0d tags missing, first %s",
                         k, model.expected_tags[k].size() - tags_checked[k], tag_text(model.expected_tags[k][tags_checked[k]])));
      end
    endfunction

    function bit model_matches(ctu_model candidate);
      if (candidate.expected_records.size() != actual_records.size()) return 0;
      foreach (actual_records[i])
        if (actual_records[i] !== candidate.expected_records[i]) return 0;
      for (int k = 0; k < TELESCOPES; k++) begin
        if (candidate.expected_tags[k].size() < actual_tags[k].size()) return 0;
        foreach (actual_tags[k][i])
          if (actual_tags[k][i] !== candidate.expected_tags[k][i]) return 0;
      end
      return 1;
    endfunction

    // wait until the cameras have sent everything and the outputs are quiet
    task quiesce(int quiet_cycles = 60);
      int quiet;
      quiet = 0;
      while (quiet < quiet_cycles) begin
        @(posedge trig_clk);
        if (cameras_idle() && !(|tag_valid) && daq_valid !== 1'b1) quiet++;
        else quiet = 0;
      end
    endtask

    task settle(int cycles);
      repeat (cycles) @(posedge trig_clk);
    endtask

    // expected events since a mark, to hold the model to the examples
    function void expect_events(longint since, longint count, string what);
      assert (model.events_accepted - since == count)
      else fail($sformatf("model: %s gives %0d events, specification says %0d", what, model.events_accepted - since, count));
    endfunction

    // resets

    task on_main_reset();
      scoreboard(0);
      model.reset_main();
      model_alt = null;
      actual_records.delete();
      actual_record_cycles.delete();
      records_checked = 0;
      last_record_valid = 0;
      for (int k = 0; k < TELESCOPES; k++) begin
        actual_tags[k].delete();
        actual_tag_cycles[k].delete();
        tags_checked[k] = 0;
        last_tag_valid[k] = 0;
        camera_queue[k].delete();
      end
      for (int s = 0; s < SECTORS; s++) sector_seen_valid[s] = 0;
    endtask

    function real main_reset_length();
      return 8.0 * 2.0 * trig_half > 4.0 * 2.0 * pclk_half ? 8.0 * 2.0 * trig_half : 4.0 * 2.0 * pclk_half;
    endfunction

    function real apb_reset_length();
      return 4.0 * 2.0 * pclk_half > 4.0 * 2.0 * trig_half ? 4.0 * 2.0 * pclk_half : 4.0 * 2.0 * trig_half;
    endfunction

    task main_reset_pulse();
      real length;
      length = main_reset_length();
      wait_clear_of_edges(length);
      trig_rst_n = 1'b0;
      on_main_reset();
      #(length);
      trig_rst_n = 1'b1;
    endtask

    task apb_reset_pulse();
      real length;
      length = apb_reset_length();
      wait_clear_of_edges(length);
      presetn = 1'b0;
      #(length);
      presetn = 1'b1;
    endtask

    task both_resets_pulse();
      real length;
      length = main_reset_length() > apb_reset_length() ? main_reset_length() : apb_reset_length();
      wait_clear_of_edges(length);
      trig_rst_n = 1'b0;
      presetn = 1'b0;
      on_main_reset();
      #(length);
      trig_rst_n = 1'b1;
      presetn = 1'b1;
    endtask

    // common set-up

    task start_links();
      for (int k = 0; k < TELESCOPES; k++) begin
        camera_interval[k] = heartbeat_cycles;
        camera_last_cycle[k] = cycle;
        camera_last_stamp[k] = camera_stamp(cycle);
        tag_ready_percent[k] = 100;
      end
    endtask

    task wait_apb_ready();
      repeat (10) @(posedge pclk);
    endtask

    // Directed runs leave links silent between steps, so no link or sector may
    // time out there.
    task long_stall_timeouts();
      register_write(REG_STALL_TIMEOUT, 32'hFFFF);
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_STALL_TIMEOUT, 32'hFFFF);
    endtask

    // Pointing delays spread over less than 1 us, as the rated traffic allows
    task program_delays(int spread, int salt);
      for (int k = 0; k < TELESCOPES; k++)
        set_point_delay(k, 16'((k * 331 + salt * 97) % spread));
    endtask

    // ---------------------------------------------------------------------
    // workload: rated traffic, merge and event rates

    function int group_member(int group, int position);
      return position * LINKS + (group + position) % LINKS;
    endfunction

    task run_workload();
      longint window_cycles;
      int records_in_window;
      bit [29:0] first_time;
      int coincidences;
      real merge_rate;
      real event_rate;

      program_delays(997, 0);
      for (int group = 0; group < 8; group++) begin
        bit [31:0] mask;
        mask = 0;
        for (int position = 0; position < 4; position++) mask[group_member(group, position)] = 1;
        set_subarray(group, mask, 4);
      end

      cameras_auto(1);
      settle(100);

      // one coincidence of four telescopes every four cycles
      coincidences = 900;
      first_time = camera_stamp(cycle + 40) + 30'd1000;
      for (int g = 0; g < coincidences; g++) begin
        bit [29:0] base_time;
        base_time = first_time + 30'($rtoi($floor(real'(g) * 4.0 * 2.0 * trig_half)));
        for (int position = 0; position < 4; position++)
          schedule_trigger(group_member(g % 8, position), base_time + 30'(3 * ((position + g) % 4)));
      end

      // Steady state: between the first triggers of coincidences 150 and 854,
      // which are on the same telescope, lie exactly 704 coincidences.
      for (int m = 0; m < 2; m++) begin
        int g;
        g = m == 0 ? 150 : 854;
        mark_link[m] = group_member(g % 8, 0);
        mark_word[m] = {TYPE_TRIGGER, first_time + 30'($rtoi($floor(real'(g) * 4.0 * 2.0 * trig_half)))
                                      + 30'(3 * (g % 4)) - 30'(model.point_delay[mark_link[m]])};
      end
      quiesce();
      scoreboard(1);
      window_cycles = mark_cycle[1] - mark_cycle[0];
      assert (mark_cycle[0] > 0 && window_cycles > 0)
      else fail("workload: the marked triggers were not both accepted");
      if (window_cycles <= 0) window_cycles = 1;
      records_in_window = 0;
      foreach (actual_record_cycles[i])
        if (actual_record_cycles[i] >= mark_cycle[0] && actual_record_cycles[i] < mark_cycle[1]) records_in_window++;
      merge_rate = 100.0 * 2816.0 / real'(window_cycles);
      event_rate = 100.0 * real'(records_in_window) / real'(window_cycles);
      $display("workload: 2816 triggers and %0d records in cycles %0d to %0d, %0d events of %0d coincidences",
               records_in_window, mark_cycle[0], mark_cycle[1], model.events_accepted, coincidences);
      $display("FIGURE merge_rate_pct %0.1f", merge_rate);
      $display("FIGURE event_rate_pct %0.1f", event_rate);
      assert (model.events_accepted == coincidences)
      else fail($sformatf("model: workload gives %0d events for %0d coincidences", model.events_accepted, coincidences));
      assert (merge_rate >= 99.5)
      else fail($sformatf("merged trigger rate %0.1f per 100 cycles under rated traffic, specification asks 100", merge_rate));
      assert (event_rate >= 24.5)
      else fail($sformatf("event rate %0.1f per 100 cycles under rated traffic, specification asks 25", event_rate));

      expect_status();
      expect_link_counters(0);
    endtask

    // ---------------------------------------------------------------------
    // latency without contention, disabled links

    bit [29:0] directed_time;

    // The completing trigger is sent when every other link already shows a
    // later word, so it meets no contention on its way to the window.
    task latency_probe(int first, int second, inout int worst, input string label);
      longint accept_cycle;
      int latency;
      bit [29:0] base_time;

      directed_time += 30'd2000;
      base_time = directed_time;
      for (int k = 0; k < TELESCOPES; k++) begin
        if (!(model.link_enabled(k) && model.sector_enable[k / LINKS])) continue;
        if (k == first) begin
          push_word(k, TYPE_TRIGGER, base_time + 30'd10);
          push_word(k, TYPE_HEARTBEAT, base_time + 30'd60);
        end else if (k == second) begin
          push_word(k, TYPE_HEARTBEAT, base_time + 30'd15);
        end else begin
          push_word(k, TYPE_HEARTBEAT, base_time + 30'd60);
        end
      end
      settle(50);
      push_word(second, TYPE_TRIGGER, base_time + 30'd20);
      wait_link_sent(second);
      accept_cycle = last_trigger_cycle[second];
      push_word(second, TYPE_HEARTBEAT, base_time + 30'd60);
      settle(60);

      for (int i = 0; i < 2; i++) begin
        int k;
        k = i == 0 ? first : second;
        latency = int'(tag_rise_cycle[k] - 1 - accept_cycle);
        $display("latency %s: trigger on link %0d accepted at cycle %0d, tag on link %0d at cycle %0d: %0d cycles",
                 label, second, accept_cycle, k, tag_rise_cycle[k] - 1, latency);
        if (latency > worst) worst = latency;
        assert (latency == 15)
        else fail($sformatf("%s: tag on link %0d came %0d cycles after its completing trigger was accepted on link %0d, specification says 15",
                            label, k, latency, second));
      end
    endtask

    // enabled links per sector, and enabled sectors, that leave one merge input free
    bit [7:0] free_patterns [6] = '{8'hAA, 8'h55, 8'h3C, 8'hC3, 8'hF0, 8'h0F};
    bit [3:0] sector_patterns [4] = '{4'b0110, 4'b1001, 4'b1100, 4'b0011};

    function int first_enabled(bit [7:0] enabled, int sector);
      for (int i = 0; i < LINKS; i++) if (enabled[i]) return sector * LINKS + i;
      return 0;
    endfunction

    // the n-th enabled sector, or the first one when there are fewer
    function int first_sector(bit [3:0] enabled, int n);
      int seen;
      seen = 0;
      for (int s = 0; s < SECTORS; s++)
        if (enabled[s]) begin
          if (seen == n) return s;
          seen++;
        end
      return first_sector(enabled, 0);
    endfunction

    task run_latency();
      int worst;
      int pairs [5][2];
      bit [31:0] data;
      int held;

      long_stall_timeouts();

      pairs = '{'{0, 1}, '{2, 13}, '{21, 30}, '{7, 24}, '{16, 9}};
      for (int k = 0; k < LINKS; k++) set_point_delay(k, 16'(40 * k + 5));
      set_point_delay(13, 16'd700);
      set_point_delay(24, 16'd350);
      set_subarray(0, 32'hFFFF_FFFF, 2);
      directed_time = 30'h0020_0000;
      heartbeat_all(directed_time);
      settle(40);
      scoreboard(0);

      worst = 0;
      foreach (pairs[p]) latency_probe(pairs[p][0], pairs[p][1], worst, "all links enabled");

      // disabled links and a disabled sector no longer hold the merge back
      set_sector_register(0, SREG_LINK_ENABLE, 32'h3F);
      set_sector_register(1, SREG_LINK_ENABLE, 32'hF0);
      register_write(REG_SECTOR_ENABLE, 32'h7);
      settle(20);
      latency_probe(0, 5, worst, "links 6, 7, 8 to 11 and sector 3 disabled");
      latency_probe(12, 20, worst, "links 6, 7, 8 to 11 and sector 3 disabled");
      latency_probe(3, 22, worst, "links 6, 7, 8 to 11 and sector 3 disabled");
      scoreboard(0);

      // each merge input in turn with nothing enabled below it
      set_sector_register(1, SREG_LINK_ENABLE, 32'hFF);
      register_write(REG_SECTOR_ENABLE, 32'hF);
      directed_time += 30'd2000;
      heartbeat_all(directed_time);
      settle(40);
      foreach (free_patterns[p]) begin
        for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_LINK_ENABLE, 32'(free_patterns[p]));
        settle(10);
        latency_probe(first_enabled(free_patterns[p], 0), first_enabled(free_patterns[p], 2), worst,
                      $sformatf("LINK_ENABLE 0x%02h in every sector", free_patterns[p]));
      end
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_LINK_ENABLE, 32'hFF);
      directed_time += 30'd2000;
      heartbeat_all(directed_time);
      settle(40);
      foreach (sector_patterns[p]) begin
        register_write(REG_SECTOR_ENABLE, 32'(sector_patterns[p]));
        settle(10);
        latency_probe(8 * first_sector(sector_patterns[p], 0) + 1, 8 * first_sector(sector_patterns[p], 1) + 6, worst,
                      $sformatf("SECTOR_ENABLE 0x%01h", sector_patterns[p]));
        register_write(REG_SECTOR_ENABLE, 32'hF);
        directed_time += 30'd2000;
        heartbeat_all(directed_time);
        settle(40);
      end

      $display("FIGURE tag_latency_cycles %0d", worst - 7);

      // back to every link, sector 3 catching up first
      set_sector_register(0, SREG_LINK_ENABLE, 32'hFF);
      set_sector_register(1, SREG_LINK_ENABLE, 32'hFF);
      register_write(REG_SECTOR_ENABLE, 32'hF);
      directed_time += 30'd2000;
      heartbeat_all(directed_time);
      settle(60);

      // a link disabled while its tags wait behind a held tag loses them
      set_sector_register(0, SREG_TAG_TIMEOUT, 32'hFFFF);
      tag_ready_percent[2] = 0;
      held = actual_tags[4].size();
      for (int e = 0; e < 6; e++) begin
        directed_time += 30'd300;
        for (int k = 0; k < TELESCOPES; k++)
          if (k != 2 && k != 4) push_word(k, TYPE_HEARTBEAT, directed_time + 30'd40);
        push_word(2, TYPE_TRIGGER, directed_time);
        push_word(4, TYPE_TRIGGER, directed_time + 30'd5);
        push_word(2, TYPE_HEARTBEAT, directed_time + 30'd40);
        push_word(4, TYPE_HEARTBEAT, directed_time + 30'd40);
        settle(12);
      end
      settle(60);
      assert (actual_tags[4].size() == held + 1 && tag_shown[2])
      else fail($sformatf("with link 2 holding its first tag, link 4 took %0d tags (expected 1) and link 2 shows a tag: %0d",
                          actual_tags[4].size() - held, tag_shown[2]));
      set_sector_register(0, SREG_LINK_ENABLE, 32'hEF);
      settle(10);
      model.withdraw_tags(4, model.expected_tags[4].size() - 5);
      tag_ready_percent[2] = 100;
      directed_time += 30'd300;
      heartbeat_all(directed_time);
      quiesce();
      scoreboard(1);
      expect_link_counters(0);
      set_sector_register(0, SREG_LINK_ENABLE, 32'hFF);
      directed_time += 30'd300;
      heartbeat_all(directed_time);
      quiesce();
      expect_status();
    endtask

    // ---------------------------------------------------------------------
    // window rules, subarray tests, malformed words

    task step_directed(int gap);
      directed_time += 30'(gap);
      heartbeat_all(directed_time);
    endtask

    task run_window();
      longint mark;
      bit [29:0] base_time;
      int order [32];

      long_stall_timeouts();

      for (int k = 0; k < TELESCOPES; k++) set_point_delay(k, 16'((k * 53) % 400));
      directed_time = 30'h0030_0000;
      step_directed(0);

      // worked example: threshold 2, width 100
      set_subarray(0, 32'hFFFF_FFFF, 2);
      step_directed(1000);
      mark = model.events_accepted;
      base_time = directed_time + 30'd100;
      push_word(0, TYPE_TRIGGER, base_time);
      push_word(1, TYPE_TRIGGER, base_time);
      push_word(2, TYPE_TRIGGER, base_time + 30'd500);
      push_word(3, TYPE_TRIGGER, base_time + 30'd500);
      push_word(4, TYPE_TRIGGER, base_time + 30'd1000);
      step_directed(1300);
      quiesce();
      expect_events(mark, 2, "the worked example");
      scoreboard(1);

      // one shower on four telescopes at threshold 2: two events by the floor rule
      mark = model.events_accepted;
      base_time = directed_time + 30'd100;
      push_word(8, TYPE_TRIGGER, base_time);
      push_word(17, TYPE_TRIGGER, base_time + 30'd10);
      push_word(26, TYPE_TRIGGER, base_time + 30'd20);
      push_word(3, TYPE_TRIGGER, base_time + 30'd30);
      step_directed(400);
      quiesce();
      expect_events(mark, 2, "a shower of four telescopes at threshold 2");
      scoreboard(1);

      // back-to-back coincidences: sixteen pairs over all telescopes
      for (int k = 0; k < TELESCOPES; k++) order[k] = (k * 13 + 5) % TELESCOPES;
      mark = model.events_accepted;
      base_time = directed_time + 30'd100;
      for (int p = 0; p < 16; p++) begin
        push_word(order[2 * p], TYPE_TRIGGER, base_time + 30'(4 * p));
        push_word(order[2 * p + 1], TYPE_TRIGGER, base_time + 30'(4 * p + 2));
      end
      step_directed(400);
      quiesce();
      expect_events(mark, 16, "sixteen back-to-back pairs");
      scoreboard(1);

      // every trigger an event
      set_subarray(1, 32'hFFFF_FFFF, 1);
      mark = model.events_accepted;
      base_time = directed_time + 30'd100;
      for (int k = 0; k < TELESCOPES; k++) push_word(order[k], TYPE_TRIGGER, base_time + 30'(3 * k));
      step_directed(400);
      quiesce();
      expect_events(mark, 32, "thirty-two triggers at threshold 1");
      scoreboard(1);
      set_subarray(1, 32'h00F0_0000, 1);
      base_time = directed_time + 30'd100;
      for (int k = 20; k < 24; k++) push_word(k, TYPE_TRIGGER, base_time + 30'(k - 20));
      push_word(5, TYPE_TRIGGER, base_time + 30'd10);
      push_word(6, TYPE_TRIGGER, base_time + 30'd11);
      step_directed(400);
      quiesce();
      scoreboard(1);
      register_write(REG_SUB_THRESHOLD + 12'd4, 0);

      // width limits: 100, 0 and 255 ns
      base_time = directed_time + 30'd100;
      push_word(5, TYPE_TRIGGER, base_time);
      push_word(6, TYPE_TRIGGER, base_time + 30'd100);
      push_word(7, TYPE_TRIGGER, base_time + 30'd1000);
      push_word(9, TYPE_TRIGGER, base_time + 30'd1101);
      step_directed(1400);
      quiesce();
      register_write(REG_WINDOW_WIDTH, 0);
      base_time = directed_time + 30'd100;
      push_word(10, TYPE_TRIGGER, base_time);
      push_word(11, TYPE_TRIGGER, base_time);
      push_word(12, TYPE_TRIGGER, base_time + 30'd50);
      push_word(13, TYPE_TRIGGER, base_time + 30'd51);
      step_directed(400);
      quiesce();
      register_write(REG_WINDOW_WIDTH, 255);
      base_time = directed_time + 30'd100;
      push_word(14, TYPE_TRIGGER, base_time);
      push_word(15, TYPE_TRIGGER, base_time + 30'd255);
      push_word(16, TYPE_TRIGGER, base_time + 30'd600);
      push_word(18, TYPE_TRIGGER, base_time + 30'd856);
      step_directed(1200);
      quiesce();
      scoreboard(1);

      // sixteen entries: the oldest leaves when a seventeenth enters
      set_subarray(0, 32'h000F_FFFF, 16);
      mark = model.events_accepted;
      base_time = directed_time + 30'd100;
      for (int k = 0; k < 15; k++) push_word(k, TYPE_TRIGGER, base_time + 30'(2 * k));
      push_word(20, TYPE_TRIGGER, base_time + 30'd30);
      push_word(15, TYPE_TRIGGER, base_time + 30'd32);
      push_word(16, TYPE_TRIGGER, base_time + 30'd34);
      push_word(17, TYPE_TRIGGER, base_time + 30'd36);
      step_directed(800);
      base_time = directed_time + 30'd100;
      for (int k = 0; k < 16; k++) push_word(k, TYPE_TRIGGER, base_time + 30'(2 * k));
      step_directed(800);
      quiesce();
      expect_events(mark, 1, "sixteen entries limit");
      scoreboard(1);

      // several subarrays at once
      register_write(REG_WINDOW_WIDTH, 100);
      set_subarray(0, 32'h0000_00FF, 3);
      set_subarray(2, 32'h0000_0FF0, 2);
      set_subarray(3, 32'hC000_0000, 2);
      set_subarray(4, 32'hFFFF_FFFF, 40);
      set_subarray(6, 32'h0000_0030, 2);
      set_subarray(7, 32'h8000_0011, 3);
      base_time = directed_time + 30'd100;
      push_word(4, TYPE_TRIGGER, base_time);
      push_word(5, TYPE_TRIGGER, base_time + 30'd5);
      push_word(6, TYPE_TRIGGER, base_time + 30'd10);
      push_word(7, TYPE_TRIGGER, base_time + 30'd15);
      push_word(0, TYPE_TRIGGER, base_time + 30'd20);
      push_word(31, TYPE_TRIGGER, base_time + 30'd25);
      push_word(30, TYPE_TRIGGER, base_time + 30'd30);
      push_word(1, TYPE_TRIGGER, base_time + 30'd35);
      push_word(2, TYPE_TRIGGER, base_time + 30'd40);
      push_word(3, TYPE_TRIGGER, base_time + 30'd45);
      push_word(4, TYPE_TRIGGER, base_time + 30'd50);
      step_directed(600);
      quiesce();
      scoreboard(1);

      // random triggers against random subarrays
      for (int round = 0; round < 3; round++) begin
        int used [TELESCOPES];
        int gap;
        for (int j = 0; j < SUBARRAYS; j++)
          set_subarray(j, $urandom(), $urandom_range(4, 1));
        register_write(REG_SUB_THRESHOLD + 12'(4 * $urandom_range(7)), 0);
        register_write(REG_WINDOW_WIDTH, $urandom_range(255, 20));
        for (int k = 0; k < TELESCOPES; k++) used[k] = 0;
        base_time = directed_time + 30'd100;
        gap = 0;
        for (int n = 0; n < 60; n++) begin
          int k;
          k = $urandom_range(TELESCOPES - 1);
          gap += $urandom_range(40, 1);
          push_word(k, TYPE_TRIGGER, base_time + 30'(gap));
        end
        step_directed(gap + 500);
        quiesce();
        scoreboard(1);
      end
      // dense bursts against high thresholds, so that every window entry counts
      for (int round = 0; round < 10; round++) begin
        int gap;
        for (int j = 0; j < SUBARRAYS; j++)
          if (round % 2 == 0) set_subarray(j, $urandom() | $urandom(), $urandom_range(12, 3));
          else set_subarray(j, $urandom(), $urandom_range(7, 2));
        register_write(REG_WINDOW_WIDTH, 255);
        base_time = directed_time + 30'd100;
        gap = 0;
        for (int n = 0; n < 48; n++) begin
          gap += $urandom_range(12, 1);
          push_word($urandom_range(TELESCOPES - 1), TYPE_TRIGGER, base_time + 30'(gap));
        end
        step_directed(gap + 600);
        quiesce();
        scoreboard(1);
      end
      clear_subarrays();

      // an entry that left stays out when the time comes round the circle
      register_write(REG_WINDOW_WIDTH, 100);
      set_subarray(0, 32'h0000_0011, 2);
      set_subarray(1, 32'h0000_0300, 2);
      mark = model.events_accepted;
      base_time = directed_time + 30'd100;
      push_word(0, TYPE_TRIGGER, base_time);
      step_directed(200);
      for (int step = 1; step <= 3; step++) begin
        settle(40);
        directed_time = base_time + 30'(step) * 30'h1555_5550;
        step_directed(0);
        if (step < 3) push_word(step, TYPE_TRIGGER, directed_time + 30'd5);
        step_directed(20);
      end
      push_word(4, TYPE_TRIGGER, base_time + 30'd10);
      step_directed(60);
      // and one 261 ns old, whose low byte is within the width
      base_time = directed_time + 30'd100;
      push_word(8, TYPE_TRIGGER, base_time);
      push_word(9, TYPE_TRIGGER, base_time + 30'd261);
      step_directed(600);
      quiesce();
      expect_events(mark, 0, "entries that left by width");
      scoreboard(1);
      clear_subarrays();

      // every window position with every telescope in a full mask
      register_write(REG_WINDOW_WIDTH, 255);
      set_subarray(0, 32'hFFFF_FFFF, 16);
      mark = model.events_accepted;
      for (int rotation = 0; rotation < TELESCOPES; rotation++) begin
        base_time = directed_time + 30'd100;
        for (int n = 0; n < 16; n++)
          push_word((15 - n + rotation) % TELESCOPES, TYPE_TRIGGER, base_time + 30'(2 * n));
        step_directed(500);
      end
      quiesce();
      expect_events(mark, TELESCOPES, "sixteen telescopes in each window position");
      scoreboard(1);

      // An expired entry in each position leaves the mask. The window is
      // emptied first by 16 idle age ticks, because entries that left the
      // mask at the last events would still fill positions.
      register_write(REG_AGE_TICK, 32'd0);
      settle(300);
      model.window_age_out();
      register_write(REG_AGE_TICK, 32'hFFFF);
      register_write(REG_WINDOW_WIDTH, 100);
      mark = model.events_accepted;
      for (int position = 0; position < 16; position++) begin
        int between;
        int target;
        between = position < 15 ? position : 14;
        target = position < 15 ? 31 : 30;
        set_subarray(0, (32'(1) << target) | (32'(1) << 29), 2);
        base_time = directed_time + 30'd100;
        push_word(30, TYPE_TRIGGER, base_time);
        push_word(31, TYPE_TRIGGER, base_time + 30'd1);
        for (int n = 0; n < between; n++) push_word(n, TYPE_TRIGGER, base_time + 30'(60 + n));
        push_word(29, TYPE_TRIGGER, base_time + 30'd140);
        step_directed(600);
        settle(40);
      end
      quiesce();
      expect_events(mark, 0, "expired entries in every window position");
      scoreboard(1);
      clear_subarrays();

      // malformed type codes are counted and dropped
      register_write(REG_WINDOW_WIDTH, 100);
      set_subarray(0, 32'hFFFF_FFFF, 2);
      base_time = directed_time + 30'd100;
      push_raw(5, {2'b00, base_time - 30'd3000});
      push_word(5, TYPE_TRIGGER, base_time);
      push_raw(5, {2'b11, base_time + 30'd2});
      push_raw(26, {2'b11, base_time - 30'd500});
      push_word(26, TYPE_TRIGGER, base_time + 30'd4);
      push_raw(5, {2'b00, 30'd0});
      push_raw(26, {2'b00, base_time + 30'd9000});
      push_raw(14, {2'b11, base_time + 30'd6});
      push_word(14, TYPE_TRIGGER, base_time + 30'd300);
      for (int k = 0; k < TELESCOPES; k++)
        for (int n = 0; n <= k % 3; n++) push_raw(k, {n % 2 == 0 ? 2'b00 : 2'b11, 30'(k * 7 + n)});
      step_directed(600);
      quiesce();
      scoreboard(1);
      expect_top_counters();
      for (int s = 0; s < SECTORS; s++) expect_link_counters(s);
      register_write(sector_address(0, SREG_STATUS), 32'h0000_0100);
      expect_register(sector_address(0, SREG_STATUS));
      register_write(sector_address(0, SREG_STATUS), 32'h00FF_FFFF);
      register_write(sector_address(3, SREG_TYPE_ERRORS + 8'd8), 32'h0);
      expect_link_counters(0);
      expect_link_counters(3);
    endtask

    // ---------------------------------------------------------------------
    // wrap-around of the timestamps, with random traffic and back-pressure

    task run_wrap();
      bit [29:0] next_time;
      int coincidences;

      for (int k = 0; k < TELESCOPES; k++) set_point_delay(k, 16'($urandom_range(999)));
      set_subarray(0, 32'hFFFF_FFFF, 3);
      set_subarray(1, $urandom() | 32'h0000_0101, 2);
      set_subarray(2, 32'h0F0F_0F0F, 2);
      set_subarray(5, 32'h8000_0001, 2);
      register_write(REG_WINDOW_WIDTH, 150);

      set_camera_time(30'h3FFF_F000 - 30'd1500, 1);
      cameras_auto(1);
      for (int k = 0; k < TELESCOPES; k++) tag_ready_percent[k] = k % 3 == 0 ? 60 : 100;
      daq_ready_percent = 70;
      settle(100);

      // coincidences on random telescopes, crossing 2^30
      next_time = camera_stamp(cycle + 30) + 30'd1000;
      coincidences = 450;
      for (int c = 0; c < coincidences; c++) begin
        int size;
        bit [31:0] chosen;
        size = $urandom_range(4, 1);
        chosen = 0;
        for (int n = 0; n < size; n++) begin
          int k;
          k = $urandom_range(TELESCOPES - 1);
          if (chosen[k]) continue;
          chosen[k] = 1;
        end
        begin
          int slot;
          slot = $urandom_range(3);
          for (int k = 0; k < TELESCOPES; k++)
            if (chosen[k]) begin
              schedule_trigger(k, next_time + 30'(9 * slot + $urandom_range(8)));
              slot = (slot + 1) % 5;
            end
        end
        next_time += 30'($urandom_range(120, 45));
      end

      // a pair astride the wrap point of the corrected time
      schedule_trigger(31, 30'h3FFF_FFF0);
      schedule_trigger(0, 30'h0000_0020);

      wait_cameras_idle();
      daq_ready_percent = 100;
      for (int k = 0; k < TELESCOPES; k++) tag_ready_percent[k] = 100;
      settle(200);
      quiesce();
      scoreboard(1);
      $display("wrap: %0d events, %0d merged triggers, camera time now 0x%08h", model.events_accepted, model.merged_triggers, camera_stamp(cycle));
      expect_status();
    endtask

    // ---------------------------------------------------------------------
    // late words and stall timeouts

    // The sector falls silent past its links' STALL_TIMEOUT and the top's while
    // the others go on, then sends one trigger that is later than its own
    // horizon but earlier than the top's, so that it is dropped at the top
    // alone. The top waits for a sector while one of its links holds it back.
    task sector_resume(int sector);
      int first;
      int other;
      bit [29:0] last;
      bit [29:0] resume_time;
      bit [29:0] at;

      first = sector * LINKS;
      other = ((sector + 1) % SECTORS) * LINKS;
      set_sector_register(sector, SREG_STALL_TIMEOUT, 32'd80);
      for (int k = first; k < first + LINKS; k++) camera_auto[k] = 0;
      for (int k = first; k < first + LINKS; k++) wait_link_sent(k);
      last = camera_last_corrected[first];
      for (int k = first + 1; k < first + LINKS; k++)
        if (earlier(last, camera_last_corrected[k])) last = camera_last_corrected[k];
      at = future(300);
      for (int p = 0; p < 3; p++) begin
        schedule_trigger(other + 2 + p, at + 30'(150 * p));
        schedule_trigger(((sector + 2) % SECTORS) * LINKS + 4 + p, at + 30'(150 * p + 10));
      end
      settle(300);
      for (int k = first; k < first + LINKS; k++) model_link_live(k, 0);
      model_sector_live(sector, 0);
      settle(100);
      push_word(first + 2, TYPE_TRIGGER, last + 30'd20);
      wait_link_sent(first + 2);

      // just ahead of the other sectors: a resume far ahead would leave the
      // sector with nothing new to send and time it out at the top again
      resume_time = camera_stamp(cycle) + 30'd600;
      for (int k = first; k < first + LINKS; k++) push_word(k, TYPE_HEARTBEAT, resume_time);
      for (int k = first; k < first + LINKS; k++) wait_link_sent(k);
      for (int k = first; k < first + LINKS; k++) camera_auto[k] = 1;
      settle(200);
      at = future(300);
      schedule_trigger(first + 3, at);
      schedule_trigger(other + 3, at + 30'd10);
      settle(250);
      quiesce();
      scoreboard(1);
      set_sector_register(sector, SREG_STALL_TIMEOUT, 32'h400);
    endtask

    task run_late();
      longint stop_cycle;
      bit [29:0] stop_stamp;
      bit [29:0] late_limit;
      bit [29:0] at;

      // link 5 has the largest delay so that its own words are never late after a return
      for (int k = 0; k < TELESCOPES; k++) set_point_delay(k, 16'((k * 211) % 900));
      set_point_delay(5, 16'd990);
      set_subarray(0, 32'hFFFF_FFFF, 2);
      set_sector_register(0, SREG_STALL_TIMEOUT, 32'd100);
      cameras_auto(1);
      settle(120);

      // a silent link holds the merge back until its timeout
      camera_auto[5] = 0;
      wait_link_sent(5);
      stop_cycle = cycle;
      stop_stamp = camera_last_stamp[5];
      at = future(400);
      schedule_trigger(4, at);
      schedule_trigger(12, at + 30'd10);
      settle(330);
      assert (tag_rise_cycle[4] >= stop_cycle + 100 && tag_rise_cycle[4] <= stop_cycle + 200)
      else fail($sformatf("tag for a coincidence during the silence of link 5 appeared %0d cycles after the link fell silent, STALL_TIMEOUT is 100",
                          tag_rise_cycle[4] - stop_cycle));
      model_link_live(5, 0);
      at = future(300);
      for (int p = 0; p < 5; p++) begin
        schedule_trigger(6 + p, at + 30'(100 * p));
        schedule_trigger(20 + p, at + 30'(100 * p + 20));
      end
      settle(200);

      // the link returns with three old words, which are late
      push_raw(5, {TYPE_TRIGGER, stop_stamp + 30'd10});
      push_raw(5, {TYPE_HEARTBEAT, stop_stamp + 30'd20});
      push_raw(5, {TYPE_TRIGGER, stop_stamp + 30'd30});
      wait_link_sent(5);
      camera_last_cycle[5] = cycle - 100;
      camera_auto[5] = 1;
      settle(40);

      // and holds the merge back again from its first word on
      camera_auto[5] = 0;
      wait_link_sent(5);
      stop_cycle = cycle;
      at = corrected_now(5) + 30'd60;
      schedule_trigger(4, at);
      schedule_trigger(17, at + 30'd10);
      settle(70);
      assert (tag_rise_cycle[17] < stop_cycle)
      else fail($sformatf("returned link 5 did not hold the merge back: tag on link 17 at cycle %0d while link 5 silent since cycle %0d",
                          tag_rise_cycle[17], stop_cycle));
      camera_auto[5] = 1;
      at = future(200);
      schedule_trigger(5, at);
      schedule_trigger(29, at + 30'd10);
      settle(150);
      quiesce();
      scoreboard(1);
      expect_link_counters(0);
      set_sector_register(0, SREG_STALL_TIMEOUT, 32'h400);

      // pointing delay lowered: the link's next words are late until they pass the horizon
      set_point_delay(1, 16'd900);
      set_point_delay(19, 16'd850);
      settle(40);
      cameras_auto(0);
      settle(5);
      late_limit = camera_last_corrected[0];
      for (int k = 1; k < TELESCOPES; k++)
        if (earlier(late_limit, camera_last_corrected[k])) late_limit = camera_last_corrected[k];
      directed_time = late_limit + 30'd1200;
      heartbeat_all(directed_time);
      settle(60);
      set_point_delay(1, 16'd400);
      set_point_delay(19, 16'd100);
      push_word(1, TYPE_HEARTBEAT, directed_time - 30'd300);
      push_word(1, TYPE_TRIGGER, directed_time - 30'd200);
      push_word(1, TYPE_HEARTBEAT, directed_time - 30'd1);
      push_word(1, TYPE_HEARTBEAT, directed_time);
      push_word(19, TYPE_TRIGGER, directed_time - 30'd700);
      push_word(19, TYPE_TRIGGER, directed_time + 30'd50);
      push_word(1, TYPE_TRIGGER, directed_time + 30'd55);
      settle(40);
      heartbeat_all(directed_time + 30'd300);
      settle(60);
      quiesce();
      scoreboard(1);
      expect_link_counters(0);
      expect_link_counters(2);

      // one or two late words on every link
      heartbeat_all(directed_time + 30'd400);
      settle(60);
      for (int k = 0; k < TELESCOPES; k++) begin
        push_word(k, TYPE_HEARTBEAT, directed_time + 30'd350);
        if (k % 2 == 1) push_word(k, TYPE_TRIGGER, directed_time + 30'd390);
      end
      heartbeat_all(directed_time + 30'd500);
      settle(60);
      quiesce();
      scoreboard(1);
      for (int s = 0; s < SECTORS; s++) expect_link_counters(s);

      // each sector in turn timed out at the top and resumed
      register_write(REG_STALL_TIMEOUT, 32'd80);
      set_camera_time(directed_time + 30'd800);
      cameras_auto(1);
      settle(100);
      for (int sector = 0; sector < SECTORS; sector++) sector_resume((sector + 3) % SECTORS);
      expect_top_counters();
      for (int s = 0; s < SECTORS; s++) expect_link_counters(s);
      register_write(REG_WINDOW_WIDTH, 32'd100);
      register_write(REG_SUB_MASK + 12'd28, 32'h1);
      register_write(REG_STALL_TIMEOUT, 32'h400);
      register_write(REG_SECTOR_LATE + 12'd8, 32'h0);
      set_sector_register(3, SREG_TAG_TIMEOUT, 32'h400);
      set_sector_register(3, SREG_LATE_COUNT, 32'h0);
      set_sector_register(0, SREG_STATUS, 32'h0);
      expect_top_counters();
      for (int s = 0; s < SECTORS; s++) expect_link_counters(s);
      register_write(REG_STATUS, 32'h0000_0007);
      expect_register(REG_STATUS);
      register_write(REG_STATUS, 32'h0000_0008);
      register_write(REG_SECTOR_LATE + 12'd12, 32'h0);
      expect_top_counters();

      late_saturation();
    endtask

    // SECTOR_LATE stops at 0xFFFF: link 16, alone in a sector whose own
    // horizons have aged, sends old heartbeats that its sector passes and the
    // top drops.
    task late_saturation();
      bit [29:0] horizon;
      int stream;
      bit [11:0] sector_late_address;

      sector_late_address = REG_SECTOR_LATE + 12'd8;
      cameras_auto(0);
      wait_cameras_idle();
      settle(40);
      horizon = future(2000);
      heartbeat_all(horizon);
      wait_cameras_idle();
      settle(40);
      set_sector_register(2, SREG_LINK_ENABLE, 32'h01);
      set_sector_register(2, SREG_AGE_TICK, 32'd0);
      settle(400);
      model.sector_age_out(2);

      stream = 65536 + 1500;
      for (int n = 0; n < stream; n++) push_word(16, TYPE_HEARTBEAT, horizon - 30'd200000 + 30'(n));
      while (camera_queue[16].size() > stream - 65600) settle(1000);
      settle(20);
      expect_register(sector_late_address);
      while (camera_queue[16].size() > 1000) @(posedge trig_clk);
      clear_counting(sector_late_address);
      wait_cameras_idle();
      settle(40);
      expect_cleared_count(sector_late_address, 20);

      set_sector_register(2, SREG_AGE_TICK, 32'hFFFF);
      set_sector_register(2, SREG_LINK_ENABLE, 32'hFF);
      heartbeat_all(horizon + 30'd1000);
      cameras_auto(1);
      settle(100);
      quiesce();
      scoreboard(1);
      expect_status();
      expect_link_counters(0);
    endtask

    // ---------------------------------------------------------------------
    // dead cameras and tag drops

    task schedule_coincidence(int first, int second, int third, bit [29:0] at);
      schedule_trigger(first, at);
      schedule_trigger(second, at + 30'd7);
      schedule_trigger(third, at + 30'd14);
    endtask

    task run_tags();
      bit [29:0] at;
      longint held_rise;
      longint started;

      program_delays(800, 3);
      set_subarray(0, 32'hFFFF_FFFF, 3);
      set_sector_register(0, SREG_TAG_TIMEOUT, 32'd40);
      set_sector_register(2, SREG_TAG_TIMEOUT, 32'd100);
      cameras_auto(1);
      for (int k = 8; k < 16; k++) tag_ready_percent[k] = 50;
      settle(100);

      // link 3 never takes a tag
      tag_ready_percent[3] = 0;
      model_dead(3, 1);
      at = corrected_now(0) + 30'd1200;
      schedule_coincidence(3, 4, 12, at);
      schedule_coincidence(3, 6, 25, at + 30'd100);
      settle(200);
      held_rise = tag_rise_cycle[3];
      assert (tag_rise_cycle[6] >= held_rise + 39 && tag_rise_cycle[6] <= held_rise + 48)
      else fail($sformatf("tag for link 6 waited %0d cycles behind the held tag of link 3, TAG_TIMEOUT is 40",
                          tag_rise_cycle[6] - held_rise));
      for (int e = 0; e < 12; e++) begin
        at = corrected_now(0) + 30'd1200;
        case (e % 4)
          0: schedule_coincidence(3, 0, 17, at);
          1: schedule_coincidence(1, 2, 3, at);
          2: schedule_coincidence(5, 9, 14, at);
          default: schedule_coincidence(3, 7, 30, at);
        endcase
        settle(70);
      end
      settle(150);
      assert (tag_shown[3] && tag_valid[3] === 1'b1)
      else fail("dead camera on link 3: its held tag is no longer on the port");

      // the camera comes back, takes its held tag and gets tags again
      tag_ready_percent[3] = 100;
      @(posedge trig_clk);
      @(posedge trig_clk);
      model_dead(3, 0);
      for (int e = 0; e < 4; e++) begin
        schedule_coincidence(3, 11, 19, corrected_now(0) + 30'd1200);
        settle(60);
      end

      // a dead camera in sector 2 with a longer timeout
      tag_ready_percent[21] = 0;
      model_dead(21, 1);
      for (int e = 0; e < 8; e++) begin
        if (e % 2 == 0) schedule_coincidence(21, 22, 8, corrected_now(0) + 30'd1200);
        else schedule_coincidence(21, 16, 1, corrected_now(0) + 30'd1200);
        settle(45);
      end
      settle(200);
      tag_ready_percent[21] = 100;
      @(posedge trig_clk);
      @(posedge trig_clk);
      model_dead(21, 0);
      for (int k = 8; k < 16; k++) tag_ready_percent[k] = 100;
      settle(200);
      quiesce();
      scoreboard(1);
      expect_link_counters(0);
      expect_link_counters(2);
      expect_status();

      // the timeout of every link, a different TAG_TIMEOUT in each sector
      set_subarray(0, 32'hFFFF_FFFF, 2);
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_TAG_TIMEOUT, 32'(20 + 8 * s));
      for (int k = 0; k < TELESCOPES; k++) begin
        int partner;
        int timeout;
        partner = k % LINKS == LINKS - 1 ? k - 1 : k + 1;
        timeout = 20 + 8 * (k / LINKS);
        tag_ready_percent[k] = 0;
        model_dead(k, 1);
        at = future(150);
        schedule_trigger(k, at);
        schedule_trigger(partner, at + 30'd5);
        schedule_trigger(k, at + 30'd150);
        schedule_trigger(partner, at + 30'd155);
        started = cycle;
        while (!(tag_shown[k] && tag_rise_cycle[k] > started) && cycle < started + 1000) @(posedge trig_clk);
        held_rise = tag_rise_cycle[k];
        while (tag_rise_cycle[partner] <= held_rise && cycle < started + 1000) @(posedge trig_clk);
        assert (tag_rise_cycle[partner] >= held_rise + timeout - 1 && tag_rise_cycle[partner] <= held_rise + timeout + 8)
        else fail($sformatf("tag for link %0d waited %0d cycles behind the held tag of link %0d, TAG_TIMEOUT is %0d",
                            partner, tag_rise_cycle[partner] - held_rise, k, timeout));
        tag_ready_percent[k] = 100;
        @(posedge trig_clk);
        @(posedge trig_clk);
        model_dead(k, 0);
      end
      quiesce();
      scoreboard(1);
      for (int s = 0; s < SECTORS; s++) expect_link_counters(s);

      // each link disabled while its tag waits behind another link's
      cameras_auto(0);
      clear_subarrays();
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_TAG_TIMEOUT, 32'hFFFF);
      for (int link = 0; link < LINKS; link++) disabled_tag_probe(link);
      quiesce();
      scoreboard(1);
      for (int s = 0; s < SECTORS; s++) expect_link_counters(s);
      for (int k = 0; k < LINKS; k++) register_write(sector_address(0, SREG_TAG_DROPS + 8'(4 * k)), 0);
      expect_link_counters(0);

      sector_counter_saturation(5);
    endtask

    // In every sector, a tag for `link` and the next link waits while the
    // next link's camera holds the tag before it, and `link` is disabled
    // meanwhile. A link that is enabled again holds the merge with its old
    // horizon, so the cameras send only common heartbeats here and none of
    // them can be late.
    task disabled_tag_probe(int link);
      int holder;
      bit [29:0] base_time;

      holder = (link + 1) % LINKS;
      for (int s = 0; s < SECTORS; s++) begin
        set_subarray(s, (32'(1) << (s * LINKS + link)) | (32'(1) << (s * LINKS + holder)), 2);
        tag_ready_percent[s * LINKS + holder] = 0;
      end
      base_time = future(300);
      heartbeat_all(base_time);
      for (int e = 0; e < 2; e++)
        for (int s = 0; s < SECTORS; s++) begin
          push_word(s * LINKS + link, TYPE_TRIGGER, base_time + 30'(100 + 200 * e + 30 * s));
          push_word(s * LINKS + holder, TYPE_TRIGGER, base_time + 30'(105 + 200 * e + 30 * s));
        end
      heartbeat_all(base_time + 30'd600);
      wait_cameras_idle();
      settle(60);
      for (int s = 0; s < SECTORS; s++) begin
        set_sector_register(s, SREG_LINK_ENABLE, 32'(8'hFF ^ (8'(1) << link)));
        model.withdraw_tags(s * LINKS + link, actual_tags[s * LINKS + link].size());
      end
      for (int s = 0; s < SECTORS; s++) tag_ready_percent[s * LINKS + holder] = 100;
      settle(40);
      heartbeat_all(base_time + 30'd700);
      settle(20);
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_LINK_ENABLE, 32'hFF);
    endtask

    // Three counters of sector 0 run into 0xFFFF together, and each is
    // cleared once while it still counts. The camera of the dropping link
    // never takes its first tag, so with TAG_TIMEOUT 1 it loses every later
    // one. That link alone makes an event every 2.1 cycles, just below the
    // rate at which the sector takes tags. Link 3 repeats an old heartbeat
    // behind a first node whose horizon lies beyond the end of the run, so
    // that the node does not hold the dropping link back, and the disabled
    // links send malformed words.
    task sector_counter_saturation(int dropper);
      bit [29:0] at;
      bit [29:0] beyond;
      int events;
      int stream;
      bit [7:0] malformed_links;
      bit [11:0] drops_address;
      bit [11:0] late_address;
      bit [11:0] errors_address;

      drops_address = sector_address(0, SREG_TAG_DROPS + 8'(4 * dropper));
      late_address = sector_address(0, SREG_LATE_COUNT + 8'd12);
      errors_address = sector_address(0, SREG_TYPE_ERRORS + 8'd8);
      malformed_links = ~(8'(1) << dropper) & ~8'h08;
      cameras_auto(0);
      wait_cameras_idle();
      heartbeat_all(future(300));
      wait_cameras_idle();
      settle(40);

      events = 65536 + 600;
      stream = 65536 + 1500;
      at = future(4000);
      beyond = at + 30'(28 * events + 2000);
      push_word(2, TYPE_HEARTBEAT, beyond);
      push_word(3, TYPE_HEARTBEAT, beyond);
      wait_cameras_idle();
      clear_subarrays();
      set_subarray(0, 32'(1) << dropper, 1);
      set_sector_register(0, SREG_TAG_TIMEOUT, 32'd1);
      set_sector_register(0, SREG_LINK_ENABLE, 32'(8'h08 | (8'(1) << dropper)));
      register_write(REG_SECTOR_ENABLE, 32'h1);
      tag_ready_percent[dropper] = 0;
      model_dead(dropper, 1);

      for (int n = 0; n < events; n++) schedule_trigger(dropper, at + 30'(28 * n));
      for (int n = 0; n < stream; n++) push_word(3, TYPE_HEARTBEAT, at - 30'd500);
      for (int i = 0; i < LINKS; i++) if (malformed_links[i]) camera_malformed[i] = stream;

      while (camera_queue[3].size() > 1000) settle(500);
      expect_register(late_address);
      expect_register(errors_address);
      clear_counting(late_address);
      clear_counting(errors_address);
      while (camera_queue[3].size() != 0 || camera_malformed[0] != 0) @(posedge trig_clk);
      settle(20);
      expect_cleared_count(late_address, 20);
      expect_cleared_count(errors_address, 20);
      for (int i = 0; i < LINKS; i++)
        expect_register(sector_address(0, SREG_TYPE_ERRORS + 8'(4 * i)));

      while (model.tag_drops[dropper] < 65600) begin
        settle(1000);
        scoreboard(0);
      end
      settle(40);
      expect_register(drops_address);
      while (camera_queue[dropper].size() > 200) @(posedge trig_clk);
      clear_counting(drops_address);
      wait_cameras_idle();
      settle(80);
      expect_cleared_count(drops_address, 60);
      scoreboard(0);

      tag_ready_percent[dropper] = 100;
      @(posedge trig_clk);
      @(posedge trig_clk);
      model_dead(dropper, 0);
      set_sector_register(0, SREG_LINK_ENABLE, 32'hFF);
      set_sector_register(0, SREG_TAG_TIMEOUT, 32'h400);
      register_write(REG_SECTOR_ENABLE, 32'hF);
      heartbeat_all(beyond + 30'd100);
      wait_cameras_idle();
      cameras_auto(1);
      settle(100);
      quiesce();
      scoreboard(1);
      expect_status();
      for (int i = 0; i < LINKS; i++) register_write(sector_address(0, SREG_TYPE_ERRORS + 8'(4 * i)), 0);
      expect_link_counters(0);
    endtask

    // ---------------------------------------------------------------------
    // full event store and tag queues, DAQ back-pressure

    task run_veto();
      bit [29:0] at;
      bit [31:0] veto_read;
      int pairs;
      ctu_model chosen;

      program_delays(600, 5);
      set_subarray(0, 32'hFFFF_FFFF, 2);
      cameras_auto(1);
      settle(100);

      // the store fills with the DAQ port stopped
      daq_ready_percent = 0;
      pairs = 520;
      at = corrected_now(0) + 30'd1000;
      for (int p = 0; p < pairs; p++) begin
        int first;
        first = (p * 7) % TELESCOPES;
        schedule_trigger(first, at + 30'(30 * p));
        schedule_trigger((first + 9) % TELESCOPES, at + 30'(30 * p + 5));
      end
      // would complete the last vetoed pair if vetoed entries stayed in the test
      schedule_trigger(((pairs - 1) * 7 + 20) % TELESCOPES, at + 30'(30 * (pairs - 1) + 40));
      wait_cameras_idle();
      settle(300);
      assert (daq_valid === 1'b1 && actual_records.size() == 0)
      else fail("DAQ port: record not offered while the store is full");
      expect_top_counters();
      daq_ready_percent = 100;
      settle(600);
      quiesce();
      scoreboard(1);
      assert (actual_records.size() == STORE_RECORDS
              && actual_record_cycles[STORE_RECORDS - 1] - actual_record_cycles[0] == STORE_RECORDS - 1)
      else fail($sformatf("full store: %0d records left in %0d cycles with daq_ready high, specification allows one a cycle",
                          actual_records.size(), actual_record_cycles[actual_records.size() - 1] - actual_record_cycles[0] + 1));

      // sector 0's queue fills behind two held tags
      set_sector_register(0, SREG_TAG_TIMEOUT, 32'hFFFF);
      tag_ready_percent[0] = 0;
      tag_ready_percent[1] = 0;
      model_alt = new model;
      model_alt.queue_hidden[0] = 1;
      at = corrected_now(0) + 30'd1000;
      pairs = 300;
      for (int p = 0; p < pairs; p++) begin
        if (p % 10 == 9) begin
          schedule_trigger(9 + (p / 10) % 7, at + 30'(30 * p));
          schedule_trigger(17 + (p / 10) % 7, at + 30'(30 * p + 5));
        end else begin
          schedule_trigger(p % 2, at + 30'(30 * p));
          schedule_trigger(8 + (p % 3) * 8 + p % 5, at + 30'(30 * p + 5));
        end
      end
      schedule_trigger(2, at + 30'(30 * (pairs - 1) + 40));
      wait_cameras_idle();
      settle(300);
      register_read(REG_VETO_COUNT, veto_read);
      if (model_matches(model) && model.veto_count == veto_read) chosen = model;
      else if (model_matches(model_alt) && model_alt.veto_count == veto_read) chosen = model_alt;
      else chosen = null;
      $display("tag queue full: VETO_COUNT %0d, model %0d if the sector holds no tag beyond its output registers, %0d if it holds one",
               veto_read, model.veto_count, model_alt.veto_count);
      if (chosen == null) begin
        fail($sformatf("tag queue of sector 0: VETO_COUNT %0d and the port traffic match neither 256 tags in the queue plus the held ones (%0d vetoes) nor one more (%0d)",
                       veto_read, model.veto_count, model_alt.veto_count));
        model_alt = null;
      end else begin
        model = chosen;
        model_alt = null;
      end
      tag_ready_percent[0] = 100;
      tag_ready_percent[1] = 100;
      settle(800);
      quiesce();
      scoreboard(1);
      expect_top_counters();

      // DAQ back-pressure with long stops
      at = corrected_now(0) + 30'd1000;
      for (int p = 0; p < 300; p++) begin
        schedule_trigger($urandom_range(15), at + 30'(50 * p));
        schedule_trigger(16 + $urandom_range(15), at + 30'(50 * p + 8));
      end
      while (!cameras_idle()) begin
        daq_ready_percent = 0;
        settle($urandom_range(150, 20));
        daq_ready_percent = 30;
        settle($urandom_range(200, 20));
      end
      daq_ready_percent = 100;
      settle(200);
      quiesce();
      scoreboard(1);
      expect_top_counters();

      // VETO_COUNT stops at 0xFFFF: link 6 alone sends a trigger a cycle into
      // a full store, and every trigger is an event
      veto_saturation(6);
    endtask

    task veto_saturation(int source);
      bit [29:0] at;
      int fill;
      int stream;

      // Links that stall with horizons at different times make their nodes send
      // heartbeats, which the top would drop as late, so they all stop at one time.
      cameras_auto(0);
      wait_cameras_idle();
      heartbeat_all(future(300));
      wait_cameras_idle();
      settle(40);
      clear_subarrays();
      set_subarray(0, 32'(1) << source, 1);
      set_sector_register(source / LINKS, SREG_LINK_ENABLE, 32'(1) << (source % LINKS));
      register_write(REG_SECTOR_ENABLE, 32'(1) << (source / LINKS));
      daq_ready_percent = 0;

      // the store fills slowly enough for the tags to leave at once
      fill = STORE_RECORDS;
      stream = 65536 + 1500;
      at = future(400);
      for (int n = 0; n < fill; n++) schedule_trigger(source, at + 30'(60 * n));
      at += 30'(60 * fill + 200);
      for (int n = 0; n < stream; n++) schedule_trigger(source, at + 30'(13 * n));
      while (model.veto_count < 65600) begin
        settle(500);
        scoreboard(0);
      end
      expect_register(REG_VETO_COUNT);
      while (camera_queue[source].size() > 1000) @(posedge trig_clk);
      clear_counting(REG_VETO_COUNT);
      wait_cameras_idle();
      settle(60);
      expect_cleared_count(REG_VETO_COUNT, 60);

      daq_ready_percent = 100;
      settle(700);
      scoreboard(1);
      // Every other link and sector has stalled by now, so they all come back
      // at one time, which none of them can be late against.
      set_sector_register(source / LINKS, SREG_LINK_ENABLE, 32'hFF);
      register_write(REG_SECTOR_ENABLE, 32'hF);
      heartbeat_all(future(300));
      wait_cameras_idle();
      cameras_auto(1);
      settle(100);
      quiesce();
      scoreboard(1);
      expect_top_counters();
    endtask

    // ---------------------------------------------------------------------
    // pauses longer than 16 age ticks

    task run_pause();
      bit [29:0] base_time;
      longint mark;

      long_stall_timeouts();
      for (int k = 0; k < TELESCOPES; k++) set_point_delay(k, 16'((k * 29) % 300));
      set_subarray(0, 32'hFFFF_FFFF, 2);
      directed_time = 30'h1000_0000;
      step_directed(0);
      settle(40);

      // The window empties 15 to 16 ticks after its last trigger: with
      // AGE_TICK 2 a tick is 48 cycles, so 700 cycles keep it and 790 do not.
      register_write(REG_AGE_TICK, 32'd2);
      mark = model.events_accepted;
      base_time = directed_time + 30'd100;
      push_word(5, TYPE_TRIGGER, base_time);
      heartbeat_all(base_time + 30'd10);
      wait_link_sent(5);
      settle(700);
      push_word(6, TYPE_TRIGGER, base_time + 30'd20);
      heartbeat_all(base_time + 30'd50);
      directed_time = base_time + 30'd50;
      settle(60);
      expect_events(mark, 1, "two triggers 700 cycles apart with AGE_TICK 2");

      base_time = directed_time + 30'd100;
      push_word(7, TYPE_TRIGGER, base_time);
      heartbeat_all(base_time + 30'd10);
      wait_link_sent(7);
      settle(790);
      model_age_out();
      mark = model.events_accepted;
      push_word(8, TYPE_TRIGGER, base_time + 30'd20);
      heartbeat_all(base_time + 30'd50);
      settle(60);
      expect_events(mark, 0, "two triggers 790 cycles apart with AGE_TICK 2");
      quiesce();
      scoreboard(1);

      // after a pause with no word at all, earlier times than the stale horizons are not late
      register_write(REG_AGE_TICK, 32'd1);
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_AGE_TICK, 32'd0);
      settle(700);
      model_age_out();
      mark = model.events_accepted;
      base_time = base_time - 30'd5000;
      heartbeat_all(base_time - 30'd10);
      push_word(9, TYPE_TRIGGER, base_time);
      push_word(10, TYPE_TRIGGER, base_time + 30'd10);
      push_word(20, TYPE_TRIGGER, base_time + 30'd300);
      push_word(27, TYPE_TRIGGER, base_time + 30'd330);
      heartbeat_all(base_time + 30'd500);
      settle(80);
      expect_events(mark, 2, "two pairs after the horizons aged out");
      quiesce();
      scoreboard(1);
      expect_status();
      expect_link_counters(0);

      // every horizon, link by link and sector by sector
      register_write(REG_AGE_TICK, 32'd0);
      directed_time = base_time + 30'd1000;
      for (int silent = 0; silent < TELESCOPES + SECTORS; silent++) age_probe(silent);

      // The horizons of inner nodes: a pair or a half of every sector, or a
      // pair of sectors, falls silent, and one trigger from each sibling
      // subtree tests the horizon that it left.
      for (int pair = 0; pair < 4; pair++)
        age_probe_mask({4{8'h3 << (2 * pair)}}, {4{8'h1 << (2 * (pair ^ 1))}},
                       $sformatf("links %0d and %0d of every sector", 2 * pair, 2 * pair + 1), 2);
      for (int half = 0; half < 2; half++)
        age_probe_mask({4{8'hF << (4 * half)}}, {4{8'h1 << (4 * (1 - half))}},
                       $sformatf("links %0d to %0d of every sector", 4 * half, 4 * half + 3), 2);
      for (int half = 0; half < 2; half++)
        age_probe_mask(32'hFFFF << (16 * half), 32'h0101 << (16 * (1 - half)),
                       $sformatf("sectors %0d and %0d", 2 * half, 2 * half + 1), 2);
      quiesce();
      scoreboard(1);
      expect_status();

      // the normal rate of traffic keeps the horizons valid with small AGE_TICK
      set_camera_time(directed_time + 30'd600);
      cameras_auto(1);
      settle(100);
      for (int c = 0; c < 40; c++)
        schedule_trigger((c * 5) % TELESCOPES, future(400 + 60 * c));
      for (int c = 0; c < 40; c++)
        schedule_trigger((c * 5 + 17) % TELESCOPES, future(430 + 60 * c));
      settle(400);
      quiesce();
      scoreboard(1);
      expect_status();
    endtask

    // A horizon loses its valid bit 15 to 16 age ticks after its stream last
    // passed a word; a tick is 16 cycles here. Below 15 ticks, a silent link
    // (or sector) whose horizon equals the other triggers lets them pass;
    // above 16 ticks it holds them until it speaks, and earlier times than the
    // stale horizons are not late.
    task age_probe(int silent);
      bit [31:0] silent_mask;
      bit [31:0] chosen;

      if (silent < TELESCOPES) begin
        int sector;
        sector = silent / LINKS;
        silent_mask = 32'(1) << silent;
        chosen = ((32'hFF << (LINKS * sector)) | (32'hFF << (LINKS * (sector ^ 1)))) & ~silent_mask;
        chosen[LINKS * (sector ^ 1) + silent % LINKS] = 0;
        age_probe_mask(silent_mask, chosen, $sformatf("link %0d", silent));
      end else begin
        int sector;
        sector = silent - TELESCOPES;
        silent_mask = 32'hFF << (LINKS * sector);
        chosen = (32'hFF << (LINKS * (sector ^ 1))) | (32'h7F << (LINKS * (sector ^ 2)));
        age_probe_mask(silent_mask, chosen, $sformatf("sector %0d", sector));
      end
    endtask

    task age_probe_mask(bit [31:0] silent_mask, bit [31:0] chosen, string label, int rounds = 1);
      int count;
      int taken;
      bit [29:0] horizon;
      longint first_round;

      count = popcount(chosen);
      set_subarray(0, chosen, count);

      // Below 15 ticks. The silent horizons must pass the last chosen trigger,
      // and the top passes one a cycle, so with few triggers we can wait until
      // just under 240 cycles. With two rounds, the second starts an odd number
      // of cycles after the first, so the two meet the free-running tick in
      // opposite phases.
      for (int round = 0; round < rounds; round++) begin
        if (round == 0) first_round = cycle;
        else while ((cycle - first_round) % 2 == 0) @(posedge trig_clk);
        directed_time += 30'd2000;
        horizon = directed_time;
        heartbeat_all(horizon);
        wait_cameras_idle();
        settle(count > 4 ? 225 : 237);
        taken = actual_tags[first_set(chosen)].size();
        for (int k = 0; k < TELESCOPES; k++) if (chosen[k]) push_word(k, TYPE_TRIGGER, horizon);
        settle(60);
        assert (actual_tags[first_set(chosen)].size() == taken + 1)
        else fail($sformatf("%s silent %0d cycles with AGE_TICK 0: triggers at its horizon did not pass",
                            label, count > 4 ? 225 : 237));
        for (int k = 0; k < TELESCOPES; k++) if (silent_mask[k]) push_word(k, TYPE_HEARTBEAT, horizon + 30'd600);
        for (int k = 0; k < TELESCOPES; k++) if (!silent_mask[k]) push_word(k, TYPE_HEARTBEAT, horizon + 30'd600);
      end

      // above 16 ticks
      wait_cameras_idle();
      settle(273);
      model_age_out();
      taken = actual_tags[first_set(chosen)].size();
      for (int k = 0; k < TELESCOPES; k++) begin
        if (chosen[k]) begin
          push_word(k, TYPE_TRIGGER, horizon + 30'(300 + k));
          push_word(k, TYPE_HEARTBEAT, horizon + 30'd400);
        end else if (!silent_mask[k]) begin
          push_word(k, TYPE_HEARTBEAT, horizon + 30'd400);
        end
      end
      settle(60);
      assert (actual_tags[first_set(chosen)].size() == taken)
      else fail($sformatf("%s silent 273 cycles with AGE_TICK 0: the merge did not wait for it", label));
      for (int k = 0; k < TELESCOPES; k++) if (silent_mask[k]) push_word(k, TYPE_HEARTBEAT, horizon + 30'd450);
      settle(40);
      assert (actual_tags[first_set(chosen)].size() == taken + 1)
      else fail($sformatf("%s back after 273 cycles: the triggers held for it did not pass", label));
      heartbeat_all(horizon + 30'd600);
      settle(20);
    endtask

    function int first_set(bit [31:0] mask);
      for (int k = 0; k < TELESCOPES; k++) if (mask[k]) return k;
      return 0;
    endfunction

    // ---------------------------------------------------------------------
    // register access, top and every sector over the ring

    task run_registers();
      bit [11:0] address;
      bit [31:0] data;
      bit [7:0] offsets [4];

      // reset values, every address of the top and of each sector
      for (int a = 0; a < 12'h100; a += 4) expect_register(12'(a));
      for (int s = 0; s < SECTORS; s++)
        for (int a = 0; a < 12'h100; a += 4) expect_register(sector_address(s, 8'(a)));
      expect_register(12'h500);
      expect_register(12'h7FC);
      expect_register(12'hFFC);

      // every writable top register, all ones then a distinct value
      for (int a = 0; a < 12'h100; a += 4) begin
        address = 12'(a);
        register_write(address, 32'hFFFF_FFFF);
        expect_register(address);
        register_write(address, 32'h1234_5678 ^ (32'(a) * 32'h0101_0101));
        expect_register(address);
      end

      // the same sector register gets a different value in each sector
      offsets = '{SREG_LINK_ENABLE, SREG_STALL_TIMEOUT, SREG_TAG_TIMEOUT, SREG_AGE_TICK};
      foreach (offsets[i]) begin
        bit [7:0] offset;
        offset = offsets[i];
        for (int s = 0; s < SECTORS; s++) register_write(sector_address(s, offset), 32'hA5C3_0000 | 32'((s + 1) * 16'h1111 + i));
        for (int s = 0; s < SECTORS; s++) expect_register(sector_address(s, offset));
      end
      for (int i = 0; i < LINKS; i++) begin
        for (int s = 0; s < SECTORS; s++)
          register_write(sector_address(s, SREG_POINT_DELAY + 8'(4 * i)), 32'hFFFF_0000 | 32'(16'h0101 * (s + 1) + 16'(i * 16'h1000)));
        for (int s = 0; s < SECTORS; s++) expect_register(sector_address(s, SREG_POINT_DELAY + 8'(4 * i)));
      end
      for (int s = 0; s < SECTORS; s++)
        for (int a = 0; a < 12'h100; a += 4) begin
          address = sector_address(s, 8'(a));
          if (model.register_volatile(address)) continue;
          register_write(address, 32'hFFFF_FFFF);
          expect_register(address);
        end
      for (int s = 0; s < SECTORS; s++)
        for (int a = 0; a < 12'h100; a += 4) expect_register(sector_address(s, 8'(a)));

      // RO, unused and ignored address bits
      register_write(REG_ID, 32'h0);
      expect_register(REG_ID);
      register_write(REG_EVENT_NUMBER, 32'h00FF_FFFF);
      expect_register(REG_EVENT_NUMBER);
      register_write(12'h504, 32'h0000_0003);
      register_write(12'h540, 32'hDEAD_BEEF);
      register_write(12'hF10, 32'h0000_0001);
      expect_register(12'h504);
      expect_register(REG_SECTOR_ENABLE);
      expect_register(REG_SUB_MASK);
      expect_register(REG_WINDOW_WIDTH);
      register_write(REG_SUB_MASK + 12'd7, 32'h0BAD_F00D);
      expect_register(REG_SUB_MASK + 12'd4);
      expect_register_value(REG_SUB_MASK + 12'd6, 32'h0BAD_F00D);
      register_write(sector_address(2, SREG_POINT_DELAY + 8'd13), 32'h0000_4321);
      expect_register(sector_address(2, SREG_POINT_DELAY + 8'd12));
      expect_register_value(sector_address(2, SREG_POINT_DELAY + 8'd15), 32'h0000_4321);

      // back to working values, then counters and W1C status with a few malformed words
      register_write(REG_SECTOR_ENABLE, 32'hF);
      register_write(REG_STALL_TIMEOUT, 32'h400);
      register_write(REG_AGE_TICK, 32'hFFFF);
      register_write(REG_WINDOW_WIDTH, 32'h64);
      for (int j = 0; j < SUBARRAYS; j++) set_subarray(j, 0, 0);
      for (int s = 0; s < SECTORS; s++) begin
        set_sector_register(s, SREG_LINK_ENABLE, 32'hFF);
        set_sector_register(s, SREG_STALL_TIMEOUT, 32'h400);
        set_sector_register(s, SREG_TAG_TIMEOUT, 32'h400);
        set_sector_register(s, SREG_AGE_TICK, 32'hFFFF);
        for (int i = 0; i < LINKS; i++) set_point_delay(s * LINKS + i, 16'(s * 100 + i));
      end
      for (int n = 0; n < 3; n++) push_raw(3, {2'b11, 30'(n)});
      push_raw(3, {TYPE_HEARTBEAT, 30'd100});
      for (int n = 0; n < 2; n++) push_raw(29, {2'b00, 30'(n)});
      push_raw(29, {TYPE_HEARTBEAT, 30'd100});
      push_raw(12, {2'b00, 30'd7});
      settle(40);
      expect_link_counters(0);
      expect_link_counters(3);
      register_write(sector_address(0, SREG_STATUS), 32'h0000_0000);
      expect_register(sector_address(0, SREG_STATUS));
      register_write(sector_address(0, SREG_STATUS), 32'h00FF_F7FF);
      expect_register(sector_address(0, SREG_STATUS));
      register_write(sector_address(0, SREG_STATUS), 32'h0000_0800);
      expect_register(sector_address(0, SREG_STATUS));
      register_write(sector_address(0, SREG_TYPE_ERRORS + 8'd12), 32'h0000_0000);
      register_write(sector_address(3, SREG_TYPE_ERRORS + 8'd20), 32'h0000_FFFF);
      expect_link_counters(0);
      expect_link_counters(1);
      expect_link_counters(3);

      // the four sectors answer in turn
      for (int round = 0; round < 3; round++)
        for (int s = 0; s < SECTORS; s++) begin
          data = $urandom();
          register_write(sector_address(s, SREG_POINT_DELAY + 8'(4 * round)), data);
          expect_register(sector_address((s + 1) % SECTORS, SREG_POINT_DELAY + 8'(4 * round)));
          expect_register(REG_SUB_MASK + 12'(4 * round));
          expect_register(sector_address(s, SREG_POINT_DELAY + 8'(4 * round)));
        end
    endtask

    // ---------------------------------------------------------------------
    // resets

    task expect_reset_values();
      bit [11:0] addresses [10];
      addresses = '{REG_ID, REG_SECTOR_ENABLE, REG_STALL_TIMEOUT, REG_AGE_TICK, REG_WINDOW_WIDTH,
                    REG_STATUS, REG_EVENT_NUMBER, REG_VETO_COUNT, REG_SUB_MASK, REG_SUB_THRESHOLD + 12'd28};
      foreach (addresses[i]) expect_register(addresses[i]);
      for (int s = 0; s < SECTORS; s++) begin
        expect_register(sector_address(s, SREG_LINK_ENABLE));
        expect_register(sector_address(s, SREG_TAG_TIMEOUT));
        expect_register(sector_address(s, SREG_POINT_DELAY + 8'(4 * s)));
      end
    endtask

    // traffic that keeps every sector busy during a reset
    task start_reset_traffic(int coincidences);
      bit [29:0] at;
      set_subarray(0, 32'hFFFF_FFFF, 2);
      set_subarray(3, 32'h0101_0101, 3);
      program_delays(500, 7);
      at = corrected_now(0) + 30'd800;
      for (int c = 0; c < coincidences; c++) begin
        schedule_trigger((c * 3) % TELESCOPES, at + 30'(40 * c));
        schedule_trigger((c * 3 + 10) % TELESCOPES, at + 30'(40 * c + 6));
      end
    endtask

    task access_after_main_release(bit [11:0] address, bit [31:0] value);
      bit [31:0] read_data;
      bit error;
      bit completed;
      apb_transfer(1, address, value, read_data, error, completed, 1);
      assert (completed && error)
      else fail($sformatf("write to %s in the first pclk cycle after trig_rst_n release: completed %0d PSLVERR %0d, specification says PSLVERR",
                          model.register_name(address), completed, error));
    endtask

    task access_after_apb_release(bit [11:0] address);
      bit [31:0] read_data;
      bit error;
      bit completed;
      bit [31:0] expected;
      expected = model.register_value(address);
      apb_transfer(0, address, 0, read_data, error, completed, 1);
      assert (completed && !error && read_data === expected)
      else fail($sformatf("read of %s in the first pclk cycle after presetn release: completed %0d PSLVERR %0d data 0x%08h, expected 0x%08h",
                          model.register_name(address), completed, error, read_data, expected));
    endtask

    int cut_by_main = 0;
    int before_main = 0;
    int cut_by_apb = 0;
    int before_apb = 0;
    int first_cycle_skipped = 0;

    // a reset in a given pclk cycle of a transfer
    task reset_during_transfer(bit main, bit write, bit [11:0] address, int offset);
      bit [31:0] read_data;
      bit error;
      bit completed;
      bit transfer_done;
      bit first_access_done;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] after;
      realtime reset_time;
      realtime transfer_end;
      bit reset_first;
      bit late_reset;

      old_value = model.register_value(address);
      new_value = old_value ^ (address < 12'h100 ? 32'h5A5A_5A5A : 32'h0000_5A5A);
      transfer_done = 0;
      first_access_done = 0;
      reset_time = 0;
      fork
        begin
          apb_transfer(write, address, new_value, read_data, error, completed);
          transfer_end = apb_end_time;
          transfer_done = 1;
        end
        begin
          @(negedge pclk);
          repeat (offset) @(negedge pclk);
          #(0.3);
          reset_time = $realtime;
          if (main) main_reset_pulse();
          else apb_reset_pulse();
          // an access in the first pclk cycle after the release, if the bus is free
          if (transfer_done || !main) begin
            while (!transfer_done) #(0.1);
            first_access_done = 1;
            if (main) access_after_main_release(REG_SUB_MASK + 12'd24, 32'h0000_0F0F);
            else access_after_apb_release(REG_SECTOR_ENABLE);
          end
        end
      join
      reset_first = reset_time < transfer_end;
      if (main && reset_first) cut_by_main++;
      if (main && !reset_first) before_main++;
      if (!main && reset_first) cut_by_apb++;
      if (!main && !reset_first) before_apb++;
      if (!first_access_done) first_cycle_skipped++;
      if (!first_access_done)
        $display("note: %s cut by trig_rst_n %0d pclk cycles in had not ended at the release, first-cycle access skipped",
                 model.register_name(address), offset);

      // The pclk side sees the main reset within three pclk edges of its
      // fall, so a response registered at one of those edges may be OKAY.
      late_reset = reset_first && transfer_end - reset_time < 4.0 * 2.0 * pclk_half;
      if (main) begin
        if (late_reset && completed && !error)
          assert (write || read_data == old_value)
          else fail($sformatf("read of %s with trig_rst_n asserted %0d pclk cycles into it: OKAY with 0x%08h, the register held 0x%08h",
                              model.register_name(address), offset, read_data, old_value));
        else if (reset_first)
          assert (completed && error)
          else fail($sformatf("%s of %s with trig_rst_n asserted %0d pclk cycles into it: completed %0d PSLVERR %0d, specification says PSLVERR",
                              write ? "write" : "read", model.register_name(address), offset, completed, error));
        else
          assert (completed && !error && (write || read_data == old_value))
          else fail($sformatf("%s of %s finished before trig_rst_n: completed %0d PSLVERR %0d data 0x%08h",
                              write ? "write" : "read", model.register_name(address), completed, error, read_data));
        repeat (10) @(posedge pclk);
        register_read(address, after);
        if (write && reset_first) begin
          assert (after == model.register_value(address) || after == new_value)
          else fail($sformatf("%s reads 0x%08h after a write cut by trig_rst_n: neither the reset value 0x%08h nor the written 0x%08h",
                              model.register_name(address), after, model.register_value(address), new_value));
          if (after == new_value) model_register_write(address, new_value);
        end else begin
          assert (after == model.register_value(address))
          else fail($sformatf("%s reads 0x%08h after trig_rst_n, expected its reset value 0x%08h",
                              model.register_name(address), after, model.register_value(address)));
        end
        expect_register(REG_SUB_MASK + 12'd24);
      end else begin
        if (reset_first)
          assert (!completed)
          else fail($sformatf("%s of %s with presetn asserted %0d pclk cycles into it completed, specification says it ends without a response",
                              write ? "write" : "read", model.register_name(address), offset));
        else
          assert (completed && !error)
          else fail($sformatf("%s of %s finished before presetn: PSLVERR %0d", write ? "write" : "read", model.register_name(address), error));
        if (completed && !error && write) model_register_write(address, new_value);
        register_read(address, after);
        if (write && reset_first) begin
          assert (after == old_value || after == new_value)
          else fail($sformatf("%s reads 0x%08h after a write cut by presetn: neither the old 0x%08h nor the written 0x%08h",
                              model.register_name(address), after, old_value, new_value));
          if (after == new_value) model_register_write(address, new_value);
        end else begin
          assert (after == model.register_value(address))
          else fail($sformatf("%s reads 0x%08h after presetn, expected 0x%08h", model.register_name(address), after, model.register_value(address)));
        end
      end
    endtask

    task run_resets();
      bit [31:0] read_data;
      bit error;
      bit completed;
      int records_before;

      // both resets together were applied at the start; check the values they leave
      expect_reset_values();
      expect_link_counters(0);

      // trig_rst_n alone in mid-traffic
      cameras_auto(1);
      start_reset_traffic(60);
      register_write(REG_WINDOW_WIDTH, 32'd120);
      set_sector_register(2, SREG_TAG_TIMEOUT, 32'd300);
      settle(200);
      records_before = actual_records.size();
      assert (records_before > 0)
      else fail("no event before the reset in mid-traffic");
      fork
        begin
          apb_transfer(0, sector_address(1, SREG_POINT_DELAY + 8'd4), 0, read_data, error, completed);
        end
        begin
          repeat (5) @(negedge pclk);
          main_reset_pulse();
        end
      join
      assert (completed && error)
      else fail($sformatf("sector read in flight during trig_rst_n: completed %0d PSLVERR %0d, specification says PSLVERR", completed, error));
      repeat (10) @(posedge pclk);
      settle(10);
      expect_reset_values();
      expect_top_counters();
      expect_link_counters(2);

      // traffic goes on from a clean state
      start_reset_traffic(40);
      settle(100);
      quiesce();
      scoreboard(1);
      assert (model.events_accepted > 0)
      else fail("model: no event after the reset in mid-traffic");

      // a reset clears the horizons: afterwards earlier times are not late
      directed_time = future(3000);
      heartbeat_all(directed_time);
      wait_cameras_idle();
      cameras_auto(0);
      settle(30);
      main_reset_pulse();
      repeat (10) @(posedge pclk);
      set_subarray(0, 32'hFFFF_FFFF, 2);
      directed_time -= 30'd2000;
      heartbeat_all(directed_time);
      push_word(4, TYPE_TRIGGER, directed_time + 30'd10);
      push_word(21, TYPE_TRIGGER, directed_time + 30'd20);
      heartbeat_all(directed_time + 30'd100);
      settle(60);
      assert (model.events_accepted == 1)
      else fail("model: no event from the pair after the reset");
      quiesce();
      scoreboard(1);
      expect_link_counters(0);
      expect_status();
      // After a reset no link may be passed before it has spoken: links send
      // their first trigger one after another, each earlier than the last,
      // in rising and then in falling link order. The links and sectors have
      // stalled before the reset, which must clear their idle counts too.
      for (int order = 0; order < 2; order++) begin
        longint first_due;
        directed_time = future(3000);
        heartbeat_all(directed_time);
        wait_cameras_idle();
        settle(1100);
        main_reset_pulse();
        repeat (10) @(posedge pclk);
        set_subarray(0, 32'hFFFF_FFFF, 1);
        directed_time = 30'h3000_0000 + 30'(order * 5000);
        first_due = cycle + 5;
        for (int i = 0; i < TELESCOPES; i++) begin
          int k;
          k = order == 0 ? i : TELESCOPES - 1 - i;
          push_word_at(k, TYPE_TRIGGER, directed_time - 30'(3 * i), first_due + 2 * i);
        end
        while (cycle < first_due + 2 * (TELESCOPES - 1) + 2) @(posedge trig_clk);
        assert (actual_records.size() == 0 && tag_valid === '0)
        else fail("a trigger passed the merge before every link had shown a word after reset");
        settle(100);
        heartbeat_all(directed_time + 30'd100);
        settle(100);
        quiesce();
        scoreboard(1);
        expect_status();
      end

      set_camera_time(directed_time + 30'd200, 1);
      cameras_auto(1);

      // presetn alone in mid-traffic, during a write
      start_reset_traffic(80);
      register_write(REG_WINDOW_WIDTH, 32'd90);
      settle(150);
      fork
        begin
          apb_transfer(1, sector_address(3, SREG_TAG_TIMEOUT), 32'h0000_0777, read_data, error, completed);
        end
        begin
          repeat (6) @(negedge pclk);
          apb_reset_pulse();
        end
      join
      assert (!completed)
      else fail("write in flight during presetn completed, specification says it ends without a response");
      access_after_apb_release(REG_WINDOW_WIDTH);
      register_read(sector_address(3, SREG_TAG_TIMEOUT), read_data);
      assert (read_data == 32'h0000_0400 || read_data == 32'h0000_0777)
      else fail($sformatf("sector 3 TAG_TIMEOUT reads 0x%08h after a write cut by presetn, neither 0x400 nor 0x777", read_data));
      if (read_data == 32'h0000_0777) model_register_write(sector_address(3, SREG_TAG_TIMEOUT), read_data);
      settle(200);
      quiesce();
      scoreboard(1);
      expect_reset_values();
      expect_register(REG_WINDOW_WIDTH);
      expect_status();

      // each reset in each pclk cycle of a transfer, at its minimum length
      cameras_auto(1);
      for (int offset = 0; offset < 26; offset++) begin
        reset_during_transfer(1, offset % 2 == 0, sector_address(offset % 4, SREG_TAG_TIMEOUT), offset);
        reset_during_transfer(0, 1, sector_address((offset + 1) % 4, SREG_STALL_TIMEOUT), offset);
      end
      for (int offset = 0; offset < 14; offset++) begin
        reset_during_transfer(1, offset % 2 == 1, REG_SUB_MASK + 12'd28, offset);
        reset_during_transfer(0, 1, REG_SUB_MASK + 12'd28, offset);
      end

      $display("resets: %0d transfers cut by trig_rst_n, %0d ended before it; %0d cut by presetn, %0d ended before it; first-cycle access skipped %0d times",
               cut_by_main, before_main, cut_by_apb, before_apb, first_cycle_skipped);

      // both together in mid-traffic, then an access at once
      start_reset_traffic(50);
      settle(150);
      both_resets_pulse();
      access_after_main_release(REG_SUB_MASK + 12'd20, 32'h0000_00F0);
      repeat (10) @(posedge pclk);
      expect_reset_values();
      expect_register(REG_SUB_MASK + 12'd20);
      start_reset_traffic(30);
      settle(100);
      quiesce();
      scoreboard(1);
      expect_status();
      run_next();
    endtask

    // ---------------------------------------------------------------------
    // a dead camera among live ones, with the two stall timeouts apart

    task dead_camera_pass(int dead, bit [15:0] sector_timeout, bit [15:0] top_timeout);
      int sector;
      longint start;
      longint stop;
      longint finish;
      longint silent;
      longint triggers_before;
      int records_before;

      sector = dead / LINKS;
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_STALL_TIMEOUT, 32'(sector_timeout));
      register_write(REG_STALL_TIMEOUT, 32'(top_timeout));
      cameras_auto(1);
      settle(100);
      triggers_before = triggers_accepted;
      records_before = actual_records.size();

      // a trigger every 25 to 80 cycles on every camera, up to cycle stop on the dead one
      start = cycle + 20;
      stop = start + 600;
      finish = stop + longint'(sector_timeout) + 1500;
      for (int k = 0; k < TELESCOPES; k++) begin
        longint at;
        at = start + longint'($urandom_range(80, 25));
        while (at < (k == dead ? stop - 40 : finish)) begin
          schedule_trigger(k, camera_stamp(at) + 30'(model.point_delay[k]));
          at += longint'($urandom_range(80, 25));
        end
      end
      while (cycle < stop) @(posedge trig_clk);
      camera_auto[dead] = 0;
      wait_link_sent(dead);
      silent = camera_last_cycle[dead];

      // When the top's timeout is the shorter one, the sector has been quiet
      // at the top for it well before the dead link stalls in the sector.
      if (int'(top_timeout) + 100 < int'(sector_timeout)) begin
        while (cycle < silent + longint'(top_timeout) + 200) @(posedge trig_clk);
        model_sector_live(sector, 0);
      end
      while (cycle < silent + longint'(sector_timeout) + 100) @(posedge trig_clk);
      model_link_live(dead, 0);
      while (cycle < finish) @(posedge trig_clk);
      wait_cameras_idle();
      quiesce();

      $display("dead_camera: camera %0d silent from cycle %0d, sector STALL_TIMEOUT 0x%03h, top STALL_TIMEOUT 0x%03h: %0d triggers, %0d records",
               dead, silent, sector_timeout, top_timeout, triggers_accepted - triggers_before,
               actual_records.size() - records_before);
      assert (longint'(actual_records.size() - records_before) == triggers_accepted - triggers_before)
      else fail($sformatf("camera %0d dead, sector STALL_TIMEOUT 0x%03h, top 0x%03h: %0d triggers taken but %0d records, every trigger is an event",
                          dead, sector_timeout, top_timeout, triggers_accepted - triggers_before,
                          actual_records.size() - records_before));
      for (int s = 0; s < SECTORS; s++) expect_register_value(REG_SECTOR_LATE + 12'(4 * s), 0);
      for (int k = 0; k < TELESCOPES; k++) begin
        bit [11:0] address;
        address = sector_address(k / LINKS, SREG_LATE_COUNT + 8'(4 * (k % LINKS)));
        if (k == dead) expect_register(address);
        else expect_register_value(address, 0);
      end
      scoreboard(1);
      expect_status();
    endtask

    // Sector 0 with link 0 alone, which stalls in its sector between words
    // while the top's timeout is far longer. The top must hold the sector for
    // its own STALL_TIMEOUT after each word, so the link's later words are never
    // overtaken there by the later triggers of the other sectors.
    task lone_link_pass();
      longint first;
      longint silent;
      longint triggers_before;
      int records_before;

      cameras_auto(0);
      wait_cameras_idle();
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_STALL_TIMEOUT, 32'd8);
      register_write(REG_STALL_TIMEOUT, 32'h400);
      set_sector_register(0, SREG_LINK_ENABLE, 32'h01);
      quiesce();
      settle('h400 + 200);
      for (int k = 0; k < TELESCOPES; k++) model_link_live(k, 0);
      for (int s = 0; s < SECTORS; s++) model_sector_live(s, 0);
      scoreboard(1);
      triggers_before = triggers_accepted;
      records_before = actual_records.size();
      directed_time = future(1000);

      // first word of link 0, then the other sectors far ahead of it
      push_word(0, TYPE_TRIGGER, directed_time);
      wait_link_sent(0);
      first = camera_last_cycle[0];
      settle(20);
      for (int k = LINKS; k < TELESCOPES; k++) begin
        for (int j = 0; j < 3; j++)
          push_word(k, TYPE_TRIGGER, directed_time + 30'd100000 + 30'(1000 * j + 10 * k));
        push_word(k, TYPE_HEARTBEAT, directed_time + 30'd110000);
      end

      // a trigger of link 0 every 100 cycles
      for (int n = 1; n <= 5; n++)
        push_word_at(0, TYPE_TRIGGER, directed_time + 30'(1000 * n), first + 100 * n);
      wait_link_sent(0);
      silent = camera_last_cycle[0];
      while (cycle < silent + 'h400 + 200) @(posedge trig_clk);
      model_link_live(0, 0);
      model_sector_live(0, 0);
      wait_cameras_idle();
      quiesce();

      // the other sectors time out at the top once their backlog has passed
      settle('h400 + 200);
      for (int k = 0; k < TELESCOPES; k++) model_link_live(k, 0);
      for (int s = 0; s < SECTORS; s++) model_sector_live(s, 0);

      $display("dead_camera: link 0 alone in sector 0, a trigger every 100 cycles, sector STALL_TIMEOUT 8, top 0x400: %0d triggers, %0d records",
               triggers_accepted - triggers_before, actual_records.size() - records_before);
      assert (longint'(actual_records.size() - records_before) == triggers_accepted - triggers_before)
      else fail($sformatf("link 0 alone in sector 0 with the top holding the sector: %0d triggers taken but %0d records",
                          triggers_accepted - triggers_before, actual_records.size() - records_before));
      for (int s = 0; s < SECTORS; s++) expect_register_value(REG_SECTOR_LATE + 12'(4 * s), 0);
      scoreboard(1);
      expect_status();
    endtask

    // Link 0 alone in sector 0 sends a heartbeat in every cycle, so the
    // sector's root node has a live head on input A in every cycle. A waiting
    // trigger of link 8 must be released by the heartbeat that passes its time,
    // with the latency of the specification, and not only after the stream.
    task heartbeat_stream_pass();
      longint released;
      longint silent;
      int latency;
      int tags_before;
      bit [29:0] waiting;

      directed_time += 30'd200000;
      waiting = directed_time + 30'd205;
      tags_before = actual_tags[LINKS].size();
      for (int j = 0; j < 40; j++) push_word(0, TYPE_HEARTBEAT, directed_time + 30'(10 * j));
      while (camera_queue[0].size() > 36) @(negedge trig_clk);
      push_word(LINKS, TYPE_TRIGGER, waiting);

      // the heartbeat of link 0 that passes the waiting trigger
      @(negedge trig_clk);
      while (earlier(camera_last_corrected[0], waiting)) @(negedge trig_clk);
      released = camera_last_cycle[0];
      wait_link_sent(0);
      silent = camera_last_cycle[0];
      settle(40);

      latency = int'(tag_rise_cycle[LINKS] - 1 - released);
      $display("dead_camera: heartbeat stream on link 0, trigger of link %0d released at cycle %0d, tag at cycle %0d: %0d cycles",
               LINKS, released, tag_rise_cycle[LINKS] - 1, latency);
      assert (actual_tags[LINKS].size() == tags_before + 1 && latency == 15)
      else fail($sformatf("heartbeat stream on link 0: %0d tags on link %0d, %0d cycles after the releasing heartbeat, specification says 15",
                          actual_tags[LINKS].size() - tags_before, LINKS, latency));

      while (cycle < silent + 'h400 + 200) @(posedge trig_clk);
      for (int k = 0; k < TELESCOPES; k++) model_link_live(k, 0);
      for (int s = 0; s < SECTORS; s++) model_sector_live(s, 0);
      quiesce();
      scoreboard(1);
      expect_status();
      set_sector_register(0, SREG_LINK_ENABLE, 32'hFF);
    endtask

    // A second test in the same run after both resets (+and=NAME), which keeps
    // the sign-off's bench within its count of runs
    task run_next();
      string next;
      if (!$value$plusargs("and=%s", next)) return;
      $display("run %s follows, cycle %0d", next, cycle);
      cycle_limit += 100000;
      quiesce();
      scoreboard(1);
      both_resets_pulse();
      start_links();
      wait_apb_ready();
      case (next)
        "dead_camera": run_dead_camera();
        "reset_response": run_reset_response();
        default: fail($sformatf("unknown test %s", next));
      endcase
    endtask

    task run_dead_camera();
      int dead [3];

      // The dead cameras have the largest delay, so that their words are
      // never late when they speak again in the next pass.
      dead[0] = 12;
      dead[1] = 2 * LINKS + $urandom_range(LINKS - 1);
      dead[2] = $urandom_range(LINKS - 1);
      program_delays(990, 5);
      foreach (dead[p]) set_point_delay(dead[p], 16'd999);
      register_write(REG_WINDOW_WIDTH, 0);
      set_subarray(0, 32'hFFFF_FFFF, 1);

      dead_camera_pass(dead[0], 16'h400, 16'h200);
      dead_camera_pass(dead[1], 16'h200, 16'h400);
      dead_camera_pass(dead[2], 16'h400, 16'h400);
      lone_link_pass();
      heartbeat_stream_pass();
    endtask

    // ---------------------------------------------------------------------
    // trig_rst_n at a pclk edge of the APB bridge

    // One read with at most limit pclk edges from the first with apb_psel
    // high. A read that gets no response is cut off by presetn.
    task bounded_read(bit [11:0] address, int limit, output bit [31:0] data, output bit error,
                      output bit completed, output int edges);
      real length;
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      apb_pwdata = '0;
      @(posedge pclk);
      edges = 1;
      completed = 0;
      error = 0;
      data = 0;
      @(negedge pclk);
      apb_penable = 1'b1;
      while (!completed && edges < limit) begin
        @(posedge pclk);
        edges++;
        if (apb_pready === 1'b1) begin
          completed = 1;
          data = apb_prdata;
          error = apb_pslverr;
        end
      end
      if (completed) begin
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      length = apb_reset_length();
      wait_clear_of_edges(length);
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      #(length);
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
    endtask

    realtime split_edge;

    // The next pclk edge at which the bridge takes the main side's
    // acknowledge, or, for an access that follows another at once, an edge at
    // which it still waits for the previous one to clear.
    task find_split_edge(bit at_request, output bit found);
      found = 0;
      repeat (60) begin
        @(negedge pclk);
        if (at_request ? bridge_state == 2 && bridge_acknowledged : bridge_state == 1 && bridge_waiting) begin
          found = 1;
          split_edge = $realtime + pclk_half;
          return;
        end
      end
    endtask

    // trig_rst_n falls offset ns from the split edge (negative: before it),
    // or, split, just after it with the fast paths set
    task reset_at_split_edge(bit at_request, real offset, bit split);
      real wait_time;
      wait_time = split_edge + (split ? 0.02 : offset) - $realtime;
      // off the trig_clk edges, where the bench's own monitors sample
      if (edge_distance($realtime + wait_time, trig_edge_time, trig_half) < 0.02) wait_time -= 0.03;
      #(wait_time);
      trig_rst_n = 1'b0;
      on_main_reset();
      if (split) begin
        split_lost = !at_request;
        ->split_request;
      end
      #(main_reset_length());
      wait_clear_of_edges(0.0);
      trig_rst_n = 1'b1;
    endtask

    // A write of value to address is in flight at the split edge, or has
    // just completed before the write in flight when the edge is in APB_WAIT.
    task split_probe(bit at_request, real offset, bit split, bit [11:0] address, bit [31:0] value);
      bit [31:0] read_data;
      bit [31:0] first_data;
      bit first_error;
      bit first_completed;
      bit flight_error;
      bit flight_completed;
      bit error;
      bit completed;
      bit found;
      int edges;
      int requests;
      string where;

      if (split) where = "trig_rst_n at the pclk edge, request split from the other registers,";
      else if (offset < 0.0) where = $sformatf("trig_rst_n %0.2f ns before the pclk edge", -offset);
      else where = $sformatf("trig_rst_n %0.2f ns after the pclk edge", offset);
      if (at_request) where = $sformatf("%s that takes the acknowledge of a write to %s", where, model.register_name(address));
      else where = $sformatf("%s in APB_WAIT behind a write to %s", where, model.register_name(address));
      first_completed = 1;
      first_error = 0;
      flight_completed = 0;
      found = 0;
      fork
        begin
          if (at_request) begin
            apb_transfer(1, address, value, read_data, flight_error, flight_completed);
          end else begin
            apb_transfer(1, address, value, first_data, first_error, first_completed);
            apb_transfer(1, REG_WINDOW_WIDTH, 32'h21, read_data, flight_error, flight_completed, 1);
          end
        end
        begin
          find_split_edge(at_request, found);
          if (found) reset_at_split_edge(at_request, offset, split);
        end
      join
      if (!found) begin
        fail($sformatf("%s: the bridge never reached that edge", where));
        return;
      end
      assert (first_completed && !first_error)
      else fail($sformatf("%s: the write before it completed %0d PSLVERR %0d", where, first_completed, first_error));
      assert (flight_completed)
      else fail($sformatf("%s: the write in flight got no response", where));

      // nothing runs without a transfer, and the next read completes
      requests = main_requests;
      repeat (10) @(posedge pclk);
      assert (main_requests == requests)
      else fail($sformatf("%s: the main side ran %0d accesses after the release without a transfer", where, main_requests - requests));
      bounded_read(address, 40, read_data, error, completed, edges);
      assert (completed && !error && read_data === model.register_value(address))
      else fail($sformatf("%s: read 10 pclk cycles after the release: completed %0d within %0d pclk edges, PSLVERR %0d, data 0x%08h, expected 0x%08h",
                          where, completed, edges, error, read_data, model.register_value(address)));
      assert (main_requests == requests + 1)
      else fail($sformatf("%s: %0d accesses ran on the main side for one read", where, main_requests - requests));
      $display("reset_split: %s: write in flight PSLVERR %0d, next read in %0d pclk edges", where, flight_error, edges);
      expect_register(address);
    endtask

    task run_reset_split();
      real offsets [5] = '{-1.0, -0.3, -0.05, 0.05, 0.3};
      bit [11:0] tag_timeout;
      if (!probe_present) begin
        fail("reset_split needs the bridge probe of its own check (ctu_reset_split_tb)");
        return;
      end
      tag_timeout = sector_address(2, SREG_TAG_TIMEOUT);
      for (int at_request = 1; at_request >= 0; at_request--) begin
        split_probe(at_request, 0.0, 1, REG_SECTOR_ENABLE, 32'h0);
        split_probe(at_request, 0.0, 1, tag_timeout, 32'h123);
        foreach (offsets[i]) split_probe(at_request, offsets[i], 0, REG_SECTOR_ENABLE, 32'h0);
      end
      expect_reset_values();
    endtask

    // ---------------------------------------------------------------------
    // trig_rst_n in the cycle of a read's response

    int responses_kept = 0;
    int responses_failed = 0;

    // trig_rst_n falls ahead ns before the edge at which the master samples the response
    task response_probe(bit [11:0] address, bit [31:0] value, real ahead);
      bit [31:0] read_data;
      bit error;
      bit completed;
      real wait_time;

      register_write(address, value);
      repeat (2) @(posedge pclk);
      fork
        apb_transfer(0, address, 0, read_data, error, completed);
        begin
          @(posedge apb_pready);
          wait_time = 2.0 * pclk_half - ahead;
          if (edge_distance($realtime + wait_time, trig_edge_time, trig_half) < 0.02) wait_time -= 0.04;
          #(wait_time);
          trig_rst_n = 1'b0;
          on_main_reset();
          #(main_reset_length());
          wait_clear_of_edges(0.0);
          trig_rst_n = 1'b1;
        end
      join
      assert (completed)
      else fail($sformatf("read of %s with trig_rst_n %0.2f ns before the response is sampled: no response",
                          model.register_name(address), ahead));
      if (completed && !error) begin
        responses_kept++;
        assert (read_data === value)
        else fail($sformatf("read of %s with trig_rst_n %0.2f ns before the response is sampled: OKAY with data 0x%08h, the register held 0x%08h",
                            model.register_name(address), ahead, read_data, value));
      end else begin
        responses_failed++;
      end
      repeat (10) @(posedge pclk);
      expect_register(address);
    endtask

    task run_reset_response();
      real offsets [7] = '{0.2, 0.4, 0.7, 2.0, 6.0, 12.0, 19.0};
      response_watch = 1;
      foreach (offsets[i]) response_probe(REG_SUB_MASK + 12'd20, 32'hA5C3_0F96 ^ 32'(i), offsets[i]);
      response_probe(sector_address(2, SREG_POINT_DELAY + 8'd12), 32'h0000_C35A, 0.3);
      response_probe(sector_address(1, SREG_POINT_DELAY + 8'd8), 32'h0000_5AC3, 10.0);
      expect_register(REG_ID);
      response_watch = 0;
      $display("reset_response: %0d responses kept OKAY, %0d turned into PSLVERR, %0d changes between pclk edges",
               responses_kept, responses_failed, response_glitches);
    endtask

    // ---------------------------------------------------------------------
    // merge cases from the protocol model, in sector 0

    task expect_late_count(int telescope, int count, string what);
      bit [31:0] data;
      register_read(sector_address(telescope / LINKS, SREG_LATE_COUNT + 8'(4 * (telescope % LINKS))), data);
      assert (data == 32'(count) && model.late_count[telescope] == count)
      else fail($sformatf("%s: LATE_COUNT of link %0d reads %0d (model %0d), specification gives %0d",
                          what, telescope, data, model.late_count[telescope], count));
    endtask

    // Link 1 has stalled and link 0 speaks once. Its next trigger is accepted
    // STALL_TIMEOUT plus the offset cycles later, while a later trigger of
    // link 2 waits at the level 2 node for links 0 and 1. Close to the
    // timeout either outcome is allowed, and the model that matches is kept.
    task free_bit_probe(int offset, int timeout);
      longint spoke;
      longint due;
      bit [29:0] base_time;
      ctu_model first_model;

      step_directed(1000);
      settle(2 * timeout);
      model_link_live(0, 0);
      model_link_live(1, 0);
      base_time = directed_time;

      push_word(0, TYPE_HEARTBEAT, base_time + 30'd100);
      wait_link_sent(0);
      spoke = camera_last_cycle[0];
      push_word(2, TYPE_TRIGGER, base_time + 30'd300);
      for (int k = 2; k < TELESCOPES; k++) push_word(k, TYPE_HEARTBEAT, base_time + 30'd500);

      due = spoke + timeout + offset - 1;
      push_word_at(0, TYPE_TRIGGER, base_time + 30'd200, due);
      if (offset >= 3) begin
        model_link_live(0, 0);
      end else if (offset >= 1) begin
        model_alt = new model;
        model_alt.set_link_live(0, 0);
      end
      wait_link_sent(0);
      assert (camera_last_cycle[0] == spoke + timeout + offset)
      else fail($sformatf("bench fault: link 0 word accepted at cycle %0d, intended %0d",
                          camera_last_cycle[0], spoke + timeout + offset));
      settle(80);
      model_link_live(0, 0);

      first_model = model;
      if (model_alt != null) begin
        if (model_matches(model)) begin
          model_alt = null;
        end else if (model_matches(model_alt)) begin
          model = model_alt;
          model_alt = null;
        end else begin
          fail($sformatf("link 0 back %0d cycles after its timeout: the merged triggers match neither outcome", offset));
          model_alt = null;
        end
      end
      if (offset >= 3 || model != first_model)
        $display("link 0 trigger accepted %0d cycles after its timeout: dropped as late", offset);
      else
        $display("link 0 trigger accepted %0d cycles after its timeout: passed first", offset);
      scoreboard(0);

      step_directed(600);
      quiesce();
      scoreboard(1);
    endtask

    // Every sector at once: link `link` returns with a word that is late at
    // merge level `level` only, because the links that stalled with it are its
    // own (level 1), its pair (level 2) or its half (level 3).
    task late_level_probe(int link, int level, int timeout);
      int passer;
      bit [7:0] group;
      bit [29:0] base_time;

      passer = link ^ (1 << (level - 1));
      group = level == 1 ? 8'(1) << link : level == 2 ? 8'h3 << (link & 6) : 8'hF << (link & 4);
      step_directed(1000);
      settle(2 * timeout);
      for (int k = 0; k < TELESCOPES; k++) if (group[k % LINKS]) model_link_live(k, 0);
      base_time = directed_time;

      for (int k = 0; k < TELESCOPES; k++) begin
        if (group[k % LINKS]) continue;
        if (k % LINKS == passer) push_word(k, TYPE_TRIGGER, base_time + 30'd300);
        push_word(k, TYPE_HEARTBEAT, base_time + 30'd500);
      end
      settle(40);
      for (int s = 0; s < SECTORS; s++)
        push_word(s * LINKS + link, (s + level) % 2 == 0 ? TYPE_TRIGGER : TYPE_HEARTBEAT, base_time + 30'd290);
      settle(30);
      step_directed(600);
      settle(40);
    endtask

    // The same at the top: sector `sector` returns with a trigger that is late
    // at the level 1 node of the top merge, or at its root when its partner
    // sector stalled with it. Its links stall first, since the top waits for a
    // sector while one of its links holds it back.
    task top_late_probe(int sector, int level, int timeout);
      int passer;
      bit [3:0] group;
      bit [29:0] base_time;

      passer = sector ^ level;
      group = level == 1 ? 4'(1) << sector : 4'h3 << (sector & 2);
      for (int s = 0; s < SECTORS; s++) if (group[s]) set_sector_register(s, SREG_STALL_TIMEOUT, 32'(timeout));
      step_directed(1000);
      settle(2 * timeout);
      for (int k = 0; k < TELESCOPES; k++) if (group[k / LINKS]) model_link_live(k, 0);
      for (int s = 0; s < SECTORS; s++) if (group[s]) model_sector_live(s, 0);
      base_time = directed_time;

      for (int k = 0; k < TELESCOPES; k++) begin
        if (group[k / LINKS]) continue;
        if (k == passer * LINKS + 3) push_word(k, TYPE_TRIGGER, base_time + 30'd300);
        push_word(k, TYPE_HEARTBEAT, base_time + 30'd500);
      end
      settle(40);
      push_word(sector * LINKS + 5, TYPE_TRIGGER, base_time + 30'd290);
      wait_link_sent(sector * LINKS + 5);
      for (int k = sector * LINKS; k < (sector + 1) * LINKS; k++) push_word(k, TYPE_HEARTBEAT, base_time + 30'd600);
      settle(30);
      step_directed(600);
      settle(40);
      for (int s = 0; s < SECTORS; s++) if (group[s]) set_sector_register(s, SREG_STALL_TIMEOUT, 32'hFFFF);
    endtask

    // Links with the same index in every sector fall silent, and a later
    // trigger of the next link in each sector waits until they stall.
    task stall_probe(int link, int timeout);
      bit [29:0] base_time;
      longint spoke;
      int records_before;

      step_directed(1000);
      wait_cameras_idle();
      settle(2);
      spoke = camera_last_cycle[link];
      base_time = directed_time;
      for (int k = 0; k < TELESCOPES; k++) begin
        if (k % LINKS == link) continue;
        if (k % LINKS == (link + 1) % LINKS) push_word(k, TYPE_TRIGGER, base_time + 30'd300);
        push_word(k, TYPE_HEARTBEAT, base_time + 30'd500);
      end
      records_before = actual_records.size();
      while (cycle < spoke + timeout + 6) @(posedge trig_clk);
      assert (actual_records.size() == records_before)
      else fail($sformatf("link %0d of each sector, silent since cycle %0d with STALL_TIMEOUT %0d: triggers passed at cycle %0d",
                          link, spoke, timeout, actual_record_cycles[records_before]));
      for (int s = 0; s < SECTORS; s++) model_link_live(s * LINKS + link, 0);
      settle(60);
      scoreboard(1);
      step_directed(600);
      settle(40);
    endtask

    // Times exactly 2^29 apart count as equal. The moved links step half the
    // circle ahead of the frozen links at one node, in two steps of 2^28, and
    // then the frozen links (or their sector, at the top) are disabled. The
    // node must not send its new input horizon, because it equals the node's
    // output horizon; the next node, whose horizon stayed behind, would drop it
    // as late. The model keeps one horizon per sector, which cannot order times
    // half the circle apart, so these words bypass it. No word is late here,
    // so every STATUS must still read as the model has it.
    task half_turn_probe(bit [31:0] moved, bit [31:0] frozen, bit at_top, string label);
      bit [29:0] turned;
      bit [3:0] sector_enable;
      int errors_before;

      errors_before = errors;
      step_directed(1000);
      wait_cameras_idle();
      settle(20);
      turned = directed_time + 30'd100;
      for (int k = 0; k < TELESCOPES; k++)
        if (moved[k] || frozen[k]) push_word(k, TYPE_HEARTBEAT, turned);
      wait_cameras_idle();
      settle(20);

      model_paused = 1;
      for (int step = 1; step <= 2; step++) begin
        for (int k = 0; k < TELESCOPES; k++)
          if (moved[k]) push_word(k, TYPE_HEARTBEAT, turned + 30'(step) * 30'h1000_0000);
        wait_cameras_idle();
        settle(20);
      end
      sector_enable = 4'hF;
      for (int s = 0; s < SECTORS; s++) begin
        bit [7:0] frozen_links;
        frozen_links = frozen[s * LINKS +: LINKS];
        if (frozen_links == 0) continue;
        if (at_top) sector_enable[s] = 0;
        else set_sector_register(s, SREG_LINK_ENABLE, 32'(~frozen_links));
      end
      if (at_top) register_write(REG_SECTOR_ENABLE, 32'(sector_enable));
      settle(30);
      expect_register(REG_STATUS);
      for (int s = 0; s < SECTORS; s++) expect_register(sector_address(s, SREG_STATUS));
      model_paused = 0;
      if (errors != errors_before) begin
        $display("half-turn probe failed: %s", label);
        register_write(REG_STATUS, 32'hF);
        for (int s = 0; s < SECTORS; s++) register_write(sector_address(s, SREG_STATUS), 32'h00FF_FFFF);
      end

      // every horizon ages out before the next probe
      register_write(REG_AGE_TICK, 32'd0);
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_AGE_TICK, 32'd0);
      settle(300);
      model_age_out();
      register_write(REG_AGE_TICK, 32'hFFFF);
      register_write(REG_SECTOR_ENABLE, 32'hF);
      for (int s = 0; s < SECTORS; s++) begin
        set_sector_register(s, SREG_AGE_TICK, 32'hFFFF);
        set_sector_register(s, SREG_LINK_ENABLE, 32'hFF);
      end
    endtask

    // Both sides of every node, the same links in all four sectors for the
    // first two levels. For the last sector level and the top, the sibling
    // sector stays behind, so that the next node's horizon lags.
    task half_turn_probes();
      bit [7:0] moved_links [8] = '{8'h11, 8'h22, 8'h44, 8'h88, 8'h03, 8'h0C, 8'h30, 8'hC0};
      bit [7:0] frozen_links [8] = '{8'h22, 8'h11, 8'h88, 8'h44, 8'h0C, 8'h03, 8'hC0, 8'h30};

      for (int s = 0; s < SECTORS; s++) register_write(sector_address(s, SREG_STATUS), 32'h00FF_FFFF);
      register_write(REG_STATUS, 32'hF);
      foreach (moved_links[p])
        half_turn_probe({4{moved_links[p]}}, {4{frozen_links[p]}}, 0,
                        $sformatf("links 0x%02h ahead of 0x%02h", moved_links[p], frozen_links[p]));
      for (int pair = 0; pair < 2; pair++)
        for (int side = 0; side < 2; side++) begin
          bit [7:0] ahead;
          bit [31:0] moved;
          bit [31:0] frozen;
          ahead = 8'h0F << (4 * side);
          moved = 0;
          frozen = 0;
          for (int s = pair; s < SECTORS; s += 2) begin
            moved[s * LINKS +: LINKS] = ahead;
            frozen[s * LINKS +: LINKS] = ~ahead;
          end
          half_turn_probe(moved, frozen, 0, $sformatf("links 0x%02h of sectors %0d and %0d", ahead, pair, pair + 2));
        end
      for (int sector = 0; sector < SECTORS; sector++)
        half_turn_probe(32'hFF << (8 * sector), 32'hFF << (8 * (sector ^ 1)), 1,
                        $sformatf("sector %0d ahead of sector %0d", sector, sector ^ 1));
    endtask

    // A node heartbeat carries the link of the word that set its time. Here
    // that word is a heartbeat which the level 2 node takes in the cycle in
    // which it passes a trigger from its other input, and which it sends on in
    // the next cycle. Both words are late at the last node, which has passed
    // later words from the other half of the sector meanwhile, so LATE_COUNT
    // shows the heartbeat's link.
    task node_beat_probe(int node, int side, int timeout);
      bit [7:0] group;
      int trigger_link;
      int beat_link;
      bit [29:0] base_time;

      group = 8'h0F << (4 * node);
      beat_link = 4 * node + (side == 1 ? 3 : 1);
      trigger_link = 4 * node + (side == 1 ? 0 : 2);
      step_directed(1000);
      wait_cameras_idle();
      settle(2 * timeout);
      for (int k = 0; k < TELESCOPES; k++) if (group[k % LINKS]) model_link_live(k, 0);
      base_time = directed_time;

      for (int k = 0; k < TELESCOPES; k++)
        if (!group[k % LINKS]) push_word(k, TYPE_HEARTBEAT, base_time + 30'd500);
      settle(40);
      for (int s = 0; s < SECTORS; s++) begin
        push_word(s * LINKS + trigger_link, TYPE_TRIGGER, base_time + 30'd200);
        push_word(s * LINKS + beat_link, TYPE_HEARTBEAT, base_time + 30'd250);
        push_word(s * LINKS + trigger_link, TYPE_HEARTBEAT, base_time + 30'd600);
      end
      settle(30);
      step_directed(600);
      settle(40);
    endtask

    task run_merge();
      longint mark;
      bit [29:0] base_time;

      long_stall_timeouts();
      set_subarray(0, 32'hFFFF_FFFF, 1);
      directed_time = 30'h0040_0000;

      // right after reset, a heartbeat of link 1 must not let the node run
      // ahead of link 0, which has no horizon yet
      mark = model.events_accepted;
      push_word(1, TYPE_HEARTBEAT, directed_time);
      settle(4);
      push_word(0, TYPE_TRIGGER, directed_time - 30'd10);
      settle(30);
      expect_late_count(0, 0, "trigger of link 0 after a heartbeat of link 1, after reset");
      step_directed(100);
      quiesce();
      expect_events(mark, 1, "trigger of link 0 after a heartbeat of link 1, after reset");
      scoreboard(1);

      // the same once link 0's horizon has aged while link 1 kept speaking
      set_sector_register(0, SREG_AGE_TICK, 32'd0);
      register_write(REG_AGE_TICK, 32'd0);
      step_directed(100);
      settle(20);
      for (int n = 0; n < 24; n++) begin
        directed_time += 30'd20;
        push_word(1, TYPE_HEARTBEAT, directed_time);
        settle(20);
      end
      model_age_out();
      mark = model.events_accepted;
      push_word(0, TYPE_TRIGGER, directed_time - 30'd10);
      settle(30);
      expect_late_count(0, 0, "trigger of link 0 after its horizon aged, behind heartbeats of link 1");
      step_directed(100);
      quiesce();
      expect_events(mark, 1, "trigger of link 0 after its horizon aged, behind heartbeats of link 1");
      scoreboard(1);
      register_write(REG_AGE_TICK, 32'hFFFF);

      // A heartbeat that the first node makes from a returning link is late at
      // the second node and counts for that link.
      set_sector_register(0, SREG_AGE_TICK, 32'hFFFF);
      set_sector_register(0, SREG_STALL_TIMEOUT, 32'd40);
      step_directed(1000);
      settle(80);
      model_link_live(0, 0);
      model_link_live(1, 0);
      base_time = directed_time;
      mark = model.events_accepted;
      push_word(2, TYPE_TRIGGER, base_time + 30'd300);
      for (int k = 2; k < TELESCOPES; k++) push_word(k, TYPE_HEARTBEAT, base_time + 30'd500);
      settle(40);
      expect_events(mark, 1, "trigger of link 2 while links 0 and 1 are stalled");
      push_word(0, TYPE_HEARTBEAT, base_time + 30'd290);
      settle(30);
      expect_late_count(0, 1, "node heartbeat from link 0 behind a trigger of link 2");
      expect_register(sector_address(0, SREG_STATUS));
      directed_time = base_time + 30'd600;
      heartbeat_all(directed_time);
      quiesce();
      scoreboard(1);
      expect_link_counters(0);

      // Horizons age in the order they were written: link 1 is disabled after
      // its heartbeat and comes back after an age period, behind link 0.
      set_sector_register(0, SREG_STALL_TIMEOUT, 32'hFFFF);
      set_sector_register(0, SREG_AGE_TICK, 32'd0);
      step_directed(1000);
      settle(30);
      base_time = directed_time;
      push_word(1, TYPE_HEARTBEAT, base_time + 30'd100);
      wait_link_sent(1);
      set_sector_register(0, SREG_LINK_ENABLE, 32'hFD);
      push_word(0, TYPE_TRIGGER, base_time + 30'd110);
      directed_time = base_time + 30'd150;
      heartbeat_all(directed_time);
      for (int n = 0; n < 16; n++) begin
        settle(20);
        step_directed(40);
      end
      set_sector_register(0, SREG_LINK_ENABLE, 32'hFF);
      for (int n = 0; n < 16; n++) begin
        settle(20);
        directed_time += 30'd40;
        for (int k = 0; k < TELESCOPES; k++) if (k != 1) push_word(k, TYPE_HEARTBEAT, directed_time);
      end
      mark = model.events_accepted;
      push_word(1, TYPE_HEARTBEAT, directed_time);
      push_word(0, TYPE_TRIGGER, directed_time + 30'd10);
      push_word(1, TYPE_TRIGGER, directed_time + 30'd20);
      push_word(4, TYPE_TRIGGER, directed_time + 30'd30);
      step_directed(100);
      quiesce();
      expect_events(mark, 3, "triggers after link 1 came back");
      scoreboard(1);
      expect_link_counters(0);
      set_sector_register(0, SREG_AGE_TICK, 32'hFFFF);

      // a word of link 0 around the cycle in which its stall timeout ends
      set_sector_register(0, SREG_STALL_TIMEOUT, 32'd30);
      for (int offset = -2; offset <= 4; offset++) free_bit_probe(offset, 30);
      expect_link_counters(0);

      // each link stalls on its own, with a different STALL_TIMEOUT each time
      for (int link = 0; link < LINKS; link++) begin
        int timeout;
        timeout = 19 + 5 * link;
        for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_STALL_TIMEOUT, 32'(timeout));
        stall_probe(link, timeout);
      end

      // late words of every link at every level of its sector
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_STALL_TIMEOUT, 32'd30);
      for (int level = 1; level <= 3; level++)
        for (int link = 0; link < LINKS; link++) late_level_probe(link, level, 30);
      quiesce();
      scoreboard(1);
      for (int k = 0; k < TELESCOPES; k++)
        expect_register(sector_address(k / LINKS, SREG_LATE_COUNT + 8'(4 * (k % LINKS))));
      for (int s = 0; s < SECTORS; s++) expect_register(sector_address(s, SREG_STATUS));

      // and of every sector at both levels of the top
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_STALL_TIMEOUT, 32'hFFFF);
      register_write(REG_STALL_TIMEOUT, 32'd30);
      for (int level = 1; level <= 2; level++)
        for (int s = 0; s < SECTORS; s++) top_late_probe(s, level, 30);
      register_write(REG_STALL_TIMEOUT, 32'hFFFF);
      quiesce();
      scoreboard(1);
      expect_status();
      $display("merge: LATE_COUNT of sector 0 %0d %0d %0d %0d %0d %0d %0d %0d, SECTOR_LATE %0d %0d %0d %0d",
               model.late_count[0], model.late_count[1], model.late_count[2], model.late_count[3],
               model.late_count[4], model.late_count[5], model.late_count[6], model.late_count[7],
               model.sector_late[0], model.sector_late[1], model.sector_late[2], model.sector_late[3]);

      // half-turn horizons, with the long timeouts still set
      half_turn_probes();

      // node heartbeats that follow a trigger of the other input
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_STALL_TIMEOUT, 32'd30);
      for (int node = 0; node < 2; node++)
        for (int side = 0; side < 2; side++) node_beat_probe(node, side, 30);
      for (int s = 0; s < SECTORS; s++) set_sector_register(s, SREG_STALL_TIMEOUT, 32'hFFFF);
      quiesce();
      scoreboard(1);
      for (int k = 0; k < TELESCOPES; k++)
        expect_register(sector_address(k / LINKS, SREG_LATE_COUNT + 8'(4 * (k % LINKS))));
      expect_status();
      run_next();
    endtask

    // ---------------------------------------------------------------------
    // event numbers across 2^24

    // EVENT_NUMBER cannot be written, and 2^24 events take over 50 million
    // cycles even at the fastest event rate, so this run needs the counter
    // preset within 16 events of the wrap from outside the bench. It fails
    // when that has not happened.
    task run_event_wrap();
      bit [31:0] first_number;
      bit [29:0] base_time;
      int events;
      bit last_seen;
      bit zero_seen;

      register_read(REG_EVENT_NUMBER, first_number);
      if (first_number < 32'h00FF_FFF0 || first_number > 32'h00FF_FFFF) begin
        fail($sformatf("EVENT_NUMBER reads 0x%06h at the start, not within 16 events of the wrap: the counter was not preset",
                       first_number));
        return;
      end
      model.event_number = first_number[23:0];
      $display("event_wrap: EVENT_NUMBER 0x%06h at the start", first_number);

      long_stall_timeouts();
      program_delays(700, 11);
      set_subarray(0, 32'hFFFF_FFFF, 4);
      directed_time = 30'h0050_0000;
      step_directed(0);
      settle(40);

      // One telescope of each sector per event, so that every tag queue
      // crosses the wrap. The events follow each other as fast as the merge
      // passes them, with back-pressure at the DAQ port and on some tag links.
      daq_ready_percent = 40;
      for (int k = 0; k < TELESCOPES; k++) tag_ready_percent[k] = k % 3 == 1 ? 50 : 100;
      events = 32;
      base_time = directed_time + 30'd100;
      for (int e = 0; e < events; e++)
        for (int s = 0; s < SECTORS; s++)
          push_word(s * LINKS + (e + 3 * s) % LINKS, TYPE_TRIGGER, base_time + 30'(40 * e + 2 * s));
      step_directed(40 * events + 400);
      wait_cameras_idle();
      daq_ready_percent = 100;
      for (int k = 0; k < TELESCOPES; k++) tag_ready_percent[k] = 100;
      quiesce();
      scoreboard(1);

      assert (model.events_accepted == events && model.event_number == 24'(first_number + 32'(events)))
      else fail($sformatf("model: %0d events, next number 0x%06h, for %0d coincidences from 0x%06h",
                          model.events_accepted, model.event_number, events, first_number));
      last_seen = 0;
      zero_seen = 0;
      for (int k = 0; k < TELESCOPES; k++)
        for (int i = 0; i < actual_tags[k].size(); i++) begin
          if (actual_tags[k][i][31:8] == 24'hFF_FFFF) last_seen = 1;
          if (actual_tags[k][i][31:8] == 24'h00_0000) zero_seen = 1;
        end
      assert (last_seen && zero_seen)
      else fail($sformatf("no tag of event 0xFFFFFF (%0d) or of event 0 (%0d) at the camera ports", last_seen, zero_seen));
      expect_register(REG_EVENT_NUMBER);
      expect_status();
      $display("event_wrap: %0d events, EVENT_NUMBER 0x%06h at the end", events, model.event_number);
    endtask

    // ---------------------------------------------------------------------
    // a few busy telescopes, heartbeats every microsecond elsewhere

    task run_stress();
      bit [29:0] first_time;
      int busy [4];
      real rate;

      // The busy telescopes have the largest delays, so that each of their
      // triggers waits for the heartbeats of every other link.
      busy = '{0, 9, 18, 27};
      for (int k = 0; k < TELESCOPES; k++) set_point_delay(k, 16'((k * 331) % 900));
      foreach (busy[i]) set_point_delay(busy[i], 16'd990);
      set_subarray(0, 32'h0804_0201, 4);
      for (int k = 0; k < TELESCOPES; k++) begin
        camera_interval[k] = int'($floor(1000.0 / (2.0 * trig_half)));
      end
      foreach (busy[i]) camera_interval[busy[i]] = heartbeat_cycles;
      cameras_auto(1);
      settle(100);

      first_time = camera_stamp(cycle + 40) + 30'd1000;
      for (int g = 0; g < 700; g++)
        foreach (busy[i])
          schedule_trigger(busy[i], first_time + 30'($rtoi($floor(real'(g) * 4.0 * 2.0 * trig_half))) + 30'(2 * ((i + g) % 4)));

      // between coincidences 100 and 600 of the first busy telescope
      for (int m = 0; m < 2; m++) begin
        int g;
        g = m == 0 ? 100 : 600;
        mark_link[m] = busy[0];
        mark_word[m] = {TYPE_TRIGGER, first_time + 30'($rtoi($floor(real'(g) * 4.0 * 2.0 * trig_half)))
                                      + 30'(2 * (g % 4)) - 30'(model.point_delay[busy[0]])};
      end
      wait_cameras_idle();
      assert (mark_cycle[0] > 0 && mark_cycle[1] > mark_cycle[0])
      else fail("stress: the marked triggers were not both accepted");
      rate = 100.0 * 2000.0 / real'(mark_cycle[1] > mark_cycle[0] ? mark_cycle[1] - mark_cycle[0] : 1);
      quiesce();
      scoreboard(1);
      $display("stress: %0d events from 700 coincidences on four telescopes", model.events_accepted);
      $display("FIGURE stress_merge_rate_pct %0.1f", rate);
      assert (model.events_accepted == 700)
      else fail($sformatf("model: stress gives %0d events for 700 coincidences", model.events_accepted));
      expect_status();
    endtask

  endclass

  // ---------------------------------------------------------------------
  // run control

  test_steps steps;

  always @(posedge trig_clk)
    if (verbose && cycle % 500 == 0)
      $display("cycle %0d: triggers %0d records %0d merged in model %0d events %0d trg_ready 0x%08h trg_valid 0x%08h tag_valid 0x%08h",
               cycle, triggers_accepted, actual_records.size(), model.merged_triggers, model.events_accepted,
               trg_ready, trg_valid, tag_valid);

  initial begin
    longint limit_override;
    int start_cycles;

    if (!$value$plusargs("test=%s", test_name)) test_name = DEFAULT_TEST;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("watch=%h", watch_links));
    void'($urandom(seed));
    case (test_name)
      "registers": cycle_limit = 150000;
      "resets": cycle_limit = 150000;
      "late": cycle_limit = 150000;
      "veto": cycle_limit = 150000;
      "tags": cycle_limit = 250000;
      default: cycle_limit = 100000;
    endcase
    if ($value$plusargs("max_cycles=%d", limit_override)) cycle_limit = limit_override;
    model = new;
    model_alt = null;
    steps = new;
    for (int k = 0; k < TELESCOPES; k++) begin
      camera_auto[k] = 0;
      camera_malformed[k] = 0;
      camera_interval[k] = 15;
      camera_last_cycle[k] = 0;
      camera_last_stamp[k] = 0;
      camera_last_corrected[k] = 0;
      link_taken[k] = 0;
      tags_checked[k] = 0;
      tag_shown[k] = 0;
      tag_rise_cycle[k] = 0;
      last_tag_valid[k] = 0;
      last_trigger_cycle[k] = 0;
      tag_ready_percent[k] = 100;
      held_trigger[k] = 0;
    end
    for (int s = 0; s < SECTORS; s++) sector_seen_valid[s] = 0;

    // Both resets at their minimum length, away from edges. A run may first
    // let the design run from its own start state for a few cycles.
    if ($value$plusargs("start_cycles=%d", start_cycles)) repeat (start_cycles) @(posedge trig_clk);
    #(1.0);
    wait_clear_of_edges(0.0);
    trig_rst_n = 1'b0;
    presetn = 1'b0;
    #(2.0 * trig_half);
    checks_armed = 1;
    #(steps.main_reset_length());
    wait_clear_of_edges(0.0);
    trig_rst_n = 1'b1;
    presetn = 1'b1;
    steps.start_links();
    steps.wait_apb_ready();

    $display("run %s, seed %0d, trig_clk %0.3f ns, pclk %0.3f ns", test_name, seed, 2.0 * trig_half, 2.0 * pclk_half);
    case (test_name)
      "workload": steps.run_workload();
      "latency": steps.run_latency();
      "window": steps.run_window();
      "wrap": steps.run_wrap();
      "late": steps.run_late();
      "tags": steps.run_tags();
      "veto": steps.run_veto();
      "pause": steps.run_pause();
      "registers": steps.run_registers();
      "dead_camera": steps.run_dead_camera();
      "reset_split": steps.run_reset_split();
      "reset_response": steps.run_reset_response();
      "resets": steps.run_resets();
      "stress": steps.run_stress();
      "merge": steps.run_merge();
      "event_wrap": steps.run_event_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    steps.scoreboard(1);
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
