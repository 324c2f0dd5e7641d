// Ashikaga-CTU top: four sectors around the spine of merge, window, event and register logic
module ctu_top (
  input  logic          trig_clk,
  input  logic          trig_rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  input  logic [31:0]   trg_valid,
  input  logic [1023:0] trg_data,
  output logic [31:0]   trg_ready,

  output logic [31:0]   tag_valid,
  output logic [1023:0] tag_data,
  input  logic [31:0]   tag_ready,

  output logic          daq_valid,
  output logic [63:0]   daq_data,
  input  logic          daq_ready,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // Root clock muxes
  logic clk;
  logic apb_clk;

  ctu_clock_mux u_trig_clock_mux (
    .clk_func    (trig_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk)
  );

  ctu_clock_mux u_apb_clock_mux (
    .clk_func    (pclk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (apb_clk)
  );

  // Resets
  logic main_rst_sync_n;
  logic main_rst_reg_n;
  logic rst_n;
  logic apb_rst_n;

  ctu_reset_sync u_trig_reset_sync (
    .clk       (clk),
    .rst_in_n  (trig_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (main_rst_sync_n)
  );

  // One more register so that the sectors and the spine leave reset together.
  // It is cleared by the pin itself, so assertion does not wait for the
  // synchronizer, and its input is still low when the pin is released.
  always_ff @(posedge clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      main_rst_reg_n <= 1'b0;
    end else begin
      main_rst_reg_n <= main_rst_sync_n;
    end
  end

  assign rst_n = scan_mode ? trig_rst_n : main_rst_reg_n;

  ctu_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // Register access
  logic             request_valid;
  logic             request_write;
  logic [11:2]      request_address;
  logic [31:0]      request_data;
  logic             response_valid;
  logic             response_error;
  logic [31:0]      response_data;
  logic [3:0]       sector_enable;
  logic [15:0]      stall_timeout;
  logic [15:0]      age_tick_period;
  logic [7:0]       window_width;
  logic [7:0][31:0] sub_mask;
  logic [7:0][5:0]  sub_threshold;
  logic [23:0]      event_number;
  logic             veto;
  logic [3:0][1:0]  late_increment;
  logic [4:0]       ring_valid;
  logic [4:0][7:0]  ring_data;

  ctu_apb_bridge u_apb_bridge (
    .pclk            (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  ctu_ring_master u_ring_master (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_data   (ring_data[0]),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_data    (ring_data[4]),
    .sector_enable   (sector_enable),
    .stall_timeout   (stall_timeout),
    .age_tick_period (age_tick_period),
    .window_width    (window_width),
    .sub_mask        (sub_mask),
    .sub_threshold   (sub_threshold),
    .event_number    (event_number),
    .veto            (veto),
    .late_increment  (late_increment)
  );

  // Age tick prescaler
  logic [3:0]  age_prescale;
  logic [15:0] age_count;
  logic        age_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_prescale <= '0;
      age_count <= '0;
      age_tick <= 1'b0;
    end else begin
      age_prescale <= age_prescale + 4'd1;
      age_tick <= 1'b0;
      if (age_prescale == 4'hF) begin
        if (age_count >= age_tick_period) begin
          age_count <= '0;
          age_tick <= 1'b1;
        end else begin
          age_count <= age_count + 16'd1;
        end
      end
    end
  end

  // Sectors, ring top -> 0 -> 1 -> 2 -> 3 -> top, scan chains 0 -> 3
  logic [3:0]       mrg_valid;
  logic [3:0][33:0] mrg_data;
  logic [3:0]       mrg_free;
  logic [3:0]       mrg_ready;
  logic [3:0]       tq_valid;
  logic [3:0][31:0] tq_data;
  logic [3:0]       tq_ready;
  logic [3:0][3:0]  scan_chain;
  logic [3:0]       unused_chain_tail;

  assign scan_chain[0] = scan_in;

  ctu_sector u_sector0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .trg_valid      (trg_valid[7:0]),
    .trg_data       (trg_data[255:0]),
    .trg_ready      (trg_ready[7:0]),
    .tag_valid      (tag_valid[7:0]),
    .tag_data       (tag_data[255:0]),
    .tag_ready      (tag_ready[7:0]),
    .mrg_valid      (mrg_valid[0]),
    .mrg_data       (mrg_data[0]),
    .mrg_free       (mrg_free[0]),
    .mrg_ready      (mrg_ready[0]),
    .tq_valid       (tq_valid[0]),
    .tq_data        (tq_data[0]),
    .tq_ready       (tq_ready[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  ctu_sector u_sector1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .trg_valid      (trg_valid[15:8]),
    .trg_data       (trg_data[511:256]),
    .trg_ready      (trg_ready[15:8]),
    .tag_valid      (tag_valid[15:8]),
    .tag_data       (tag_data[511:256]),
    .tag_ready      (tag_ready[15:8]),
    .mrg_valid      (mrg_valid[1]),
    .mrg_data       (mrg_data[1]),
    .mrg_free       (mrg_free[1]),
    .mrg_ready      (mrg_ready[1]),
    .tq_valid       (tq_valid[1]),
    .tq_data        (tq_data[1]),
    .tq_ready       (tq_ready[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  ctu_sector u_sector2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .trg_valid      (trg_valid[23:16]),
    .trg_data       (trg_data[767:512]),
    .trg_ready      (trg_ready[23:16]),
    .tag_valid      (tag_valid[23:16]),
    .tag_data       (tag_data[767:512]),
    .tag_ready      (tag_ready[23:16]),
    .mrg_valid      (mrg_valid[2]),
    .mrg_data       (mrg_data[2]),
    .mrg_free       (mrg_free[2]),
    .mrg_ready      (mrg_ready[2]),
    .tq_valid       (tq_valid[2]),
    .tq_data        (tq_data[2]),
    .tq_ready       (tq_ready[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  ctu_sector u_sector3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .trg_valid      (trg_valid[31:24]),
    .trg_data       (trg_data[1023:768]),
    .trg_ready      (trg_ready[31:24]),
    .tag_valid      (tag_valid[31:24]),
    .tag_data       (tag_data[1023:768]),
    .tag_ready      (tag_ready[31:24]),
    .mrg_valid      (mrg_valid[3]),
    .mrg_data       (mrg_data[3]),
    .mrg_free       (mrg_free[3]),
    .mrg_ready      (mrg_ready[3]),
    .tq_valid       (tq_valid[3]),
    .tq_data        (tq_data[3]),
    .tq_ready       (tq_ready[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_in        (scan_chain[3]),
    .scan_out       (unused_chain_tail)
  );

  // The chains continue from sector 3 through the top's own registers once
  // they are stitched, so sector 3's scan_out stays open here.
  assign scan_out = '0;

  // Top merge, window, subarray test and event builder
  logic             merge_valid;
  logic [35:0]      merge_data;
  logic             test_hit;
  logic [31:0]      mask_all;
  logic [31:0]      mask_newest;
  logic [15:0]      newest_time;
  logic [7:0]       event_hits;
  logic [31:0]      event_mask;
  logic [15:0]      event_time;
  logic             record_valid;
  logic [63:0]      record_data;
  logic             record_taken;
  logic [3:0]       queue_valid;
  logic [3:0][31:0] queue_data;
  logic [3:0]       queue_taken;

  ctu_top_merge u_top_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .age_tick       (age_tick),
    .sector_enable  (sector_enable),
    .stall_timeout  (stall_timeout),
    .mrg_valid      (mrg_valid),
    .mrg_data       (mrg_data),
    .mrg_free       (mrg_free),
    .mrg_ready      (mrg_ready),
    .out_valid      (merge_valid),
    .out_data       (merge_data),
    .late_increment (late_increment)
  );

  ctu_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .age_tick     (age_tick),
    .window_width (window_width),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .test_hit     (test_hit),
    .mask_all     (mask_all),
    .mask_newest  (mask_newest),
    .newest_time  (newest_time)
  );

  ctu_subarray u_subarray (
    .clk           (clk),
    .rst_n         (rst_n),
    .sub_mask      (sub_mask),
    .sub_threshold (sub_threshold),
    .mask_all      (mask_all),
    .mask_newest   (mask_newest),
    .newest_time   (newest_time),
    .test_hit      (test_hit),
    .event_hits    (event_hits),
    .event_mask    (event_mask),
    .event_time    (event_time)
  );

  ctu_event_builder u_event_builder (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_hit     (test_hit),
    .event_hits   (event_hits),
    .event_mask   (event_mask),
    .event_time   (event_time),
    .record_taken (record_taken),
    .tag_taken    (queue_taken),
    .record_valid (record_valid),
    .record_data  (record_data),
    .tag_valid    (queue_valid),
    .tag_data     (queue_data),
    .veto         (veto),
    .event_number (event_number)
  );

  // Event store and tag queues
  ctu_event_store u_event_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_taken (record_taken),
    .daq_valid    (daq_valid),
    .daq_data     (daq_data),
    .daq_ready    (daq_ready)
  );

  ctu_tag_queue u_tag_queue0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .tag_valid (queue_valid[0]),
    .tag_data  (queue_data[0]),
    .tag_taken (queue_taken[0]),
    .tq_valid  (tq_valid[0]),
    .tq_data   (tq_data[0]),
    .tq_ready  (tq_ready[0])
  );

  ctu_tag_queue u_tag_queue1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .tag_valid (queue_valid[1]),
    .tag_data  (queue_data[1]),
    .tag_taken (queue_taken[1]),
    .tq_valid  (tq_valid[1]),
    .tq_data   (tq_data[1]),
    .tq_ready  (tq_ready[1])
  );

  ctu_tag_queue u_tag_queue2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .tag_valid (queue_valid[2]),
    .tag_data  (queue_data[2]),
    .tag_taken (queue_taken[2]),
    .tq_valid  (tq_valid[2]),
    .tq_data   (tq_data[2]),
    .tq_ready  (tq_ready[2])
  );

  ctu_tag_queue u_tag_queue3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .tag_valid (queue_valid[3]),
    .tag_data  (queue_data[3]),
    .tag_taken (queue_taken[3]),
    .tq_valid  (tq_valid[3]),
    .tq_data   (tq_data[3]),
    .tq_ready  (tq_ready[3])
  );

endmodule
