// Four-state check that no control output of ctu_top is unknown once its resets have been applied

module ctu_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TRIG_HALF = 6.6665;
  localparam real PCLK_HALF = 10.0;
  localparam int  TRIG_RESET_CYCLES = 8;
  localparam int  APB_RESET_CYCLES = 4;
  localparam int  RUN_CYCLES = 200;

  logic trig_clk = 1'b0;
  logic pclk = 1'b0;
  logic trig_rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [3:0]    scan_out;
  logic [31:0]   trg_ready;
  logic [31:0]   tag_valid;
  logic [1023:0] tag_data;
  logic          daq_valid;
  logic [63:0]   daq_data;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  // Every input is held at a known, idle value.
  ctu_top dut (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out),
    .trg_valid   (32'b0),
    .trg_data    (1024'b0),
    .trg_ready   (trg_ready),
    .tag_valid   (tag_valid),
    .tag_data    (tag_data),
    .tag_ready   (32'b0),
    .daq_valid   (daq_valid),
    .daq_data    (daq_data),
    .daq_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  always #(TRIG_HALF) trig_clk = !trig_clk;
  always #(PCLK_HALF) pclk = !pclk;

  // Sector controls at their instances
  logic [3:0] mrg_valid;
  logic [3:0] tq_ready;
  logic [3:0] ring_out_valid;

  assign mrg_valid = {dut.u_sector3.mrg_valid, dut.u_sector2.mrg_valid, dut.u_sector1.mrg_valid, dut.u_sector0.mrg_valid};
  assign tq_ready = {dut.u_sector3.tq_ready, dut.u_sector2.tq_ready, dut.u_sector1.tq_ready, dut.u_sector0.tq_ready};
  assign ring_out_valid = {dut.u_sector3.ring_out_valid, dut.u_sector2.ring_out_valid, dut.u_sector1.ring_out_valid,
                           dut.u_sector0.ring_out_valid};

  // Checks on each clock's rising edge, from the first edge in reset
  int trig_checks = 0;
  int apb_checks = 0;
  int unknown = 0;
  bit checking = 1'b0;

  task automatic judge(string name, logic [31:0] value, int width, string clock);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (unknown <= 20) begin
          if (width == 1) begin
            $display("RESET_X unknown %s = %b at %0t on %s", name, value[bit_index], $realtime, clock);
          end else begin
            $display("RESET_X unknown %s[%0d] = %b at %0t on %s", name, bit_index, value[bit_index], $realtime, clock);
          end
        end
      end
    end
  endtask

  always @(posedge trig_clk) begin
    if (checking) begin
      trig_checks++;
      judge("trg_ready", trg_ready, 32, "trig_clk");
      judge("tag_valid", tag_valid, 32, "trig_clk");
      judge("daq_valid", 32'(daq_valid), 1, "trig_clk");
      for (int sector = 0; sector < 4; sector++) begin
        judge($sformatf("u_sector%0d.mrg_valid", sector), 32'(mrg_valid[sector]), 1, "trig_clk");
        judge($sformatf("u_sector%0d.tq_ready", sector), 32'(tq_ready[sector]), 1, "trig_clk");
        judge($sformatf("u_sector%0d.ring_out_valid", sector), 32'(ring_out_valid[sector]), 1, "trig_clk");
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      apb_checks++;
      judge("apb_pready", 32'(apb_pready), 1, "pclk");
      judge("apb_pslverr", 32'(apb_pslverr), 1, "pclk");
    end
  end

  // Both resets at their minimum length, then a quiet run
  // The resets fall after time 0, so that the asynchronous clears see an edge.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #2;
    trig_rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    checking = 1'b1;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1 presetn = 1'b1;
      end
      begin
        repeat (TRIG_RESET_CYCLES) @(posedge trig_clk);
        #1 trig_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge trig_clk);
    $display("RESET_X checks %0d on trig_clk, %0d on pclk, %0d unknown control bits", trig_checks, apb_checks, unknown);
    if (unknown != 0) begin
      $error("RESET_X FAIL: %0d unknown control bits after reset", unknown);
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
