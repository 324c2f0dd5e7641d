// Scan shift test of a stitched layout netlist, the sector alone or the chip

module ctu_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The netlist's figures come as macros from a setup file compiled ahead of the bench: SCAN_FLOPS,
  // SCAN_TRACED (each chain's length as traced in the netlist, -1 where the trace broke), SCAN_RESET_COUNT,
  // SCAN_RESET_NETS and, for the chip, SCAN_CHIP. No chain can be longer than SCAN_FLOPS.
  localparam int  SCAN_FLOPS = `SCAN_FLOPS;
  localparam int  SCAN_TRACED [4] = `SCAN_TRACED;
  localparam int  SCAN_BOUND = `SCAN_FLOPS;
  localparam int  SCAN_RESET_COUNT = `SCAN_RESET_COUNT;
  localparam real SCAN_HALF = 25.0;
  localparam int  CHAINS = 4;
  localparam int  PATTERN_BITS = SCAN_BOUND;

  logic       scan_clk = 1'b0;
  logic [3:0] scan_in = 4'b0;
  logic [3:0] scan_out;

`ifdef SCAN_CHIP
  // Shift mode: both root muxes pass scan_clk, the functional clocks are stopped and the reset pins are idle.
  ctu_top dut (
    .trig_clk    (1'b0),
    .trig_rst_n  (1'b1),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .trg_valid   (32'b0),
    .trg_data    (1024'b0),
    .trg_ready   (),
    .tag_valid   (),
    .tag_data    (),
    .tag_ready   (32'b0),
    .daq_valid   (),
    .daq_data    (),
    .daq_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );
`else
  // Shift mode of the sector: scan_clk arrives on its clk pin, and rst_n is idle as the top's bypass leaves it.
  ctu_sector dut (
    .clk            (scan_clk),
    .rst_n          (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .trg_valid      (8'b0),
    .trg_data       (256'b0),
    .trg_ready      (),
    .tag_valid      (),
    .tag_data       (),
    .tag_ready      (8'b0),
    .mrg_valid      (),
    .mrg_data       (),
    .mrg_ready      (1'b0),
    .tq_valid       (1'b0),
    .tq_data        (32'b0),
    .tq_ready       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  always #(SCAN_HALF) scan_clk = !scan_clk;

  // Reset watch
  // Every asynchronous reset and set pin of every flip-flop must stay high while the chains shift. They are
  // sampled on both clock edges; a shorter pulse would still corrupt the pattern.
  wire [SCAN_RESET_COUNT-1:0] reset_nets = `SCAN_RESET_NETS;
  bit shifting = 1'b0;
  int reset_samples = 0;

  function automatic int nets_not_high(logic [SCAN_RESET_COUNT-1:0] nets);
    int count = 0;
    for (int index = 0; index < SCAN_RESET_COUNT; index++) begin
      if (nets[index] !== 1'b1) count++;
    end
    return count;
  endfunction

  always @(scan_clk) begin
    if (shifting && reset_nets !== '1) begin
      reset_samples++;
      if (reset_samples <= 5) begin
        $display("SCAN reset or set pin active while shifting at %0t: %0d of %0d nets not high", $realtime,
                 nets_not_high(reset_nets), SCAN_RESET_COUNT);
      end
    end
  end

  // Flush pattern
  // After a fill of zeros, a single 1 marks the start, and 0011 repeated follows it. Each chain's length is the
  // number of cycles from the marker at scan_in to the marker at scan_out, and every bit behind it must follow.
  function automatic logic pattern_bit(int index);
    return (index % 4) >= 2;
  endfunction

  int cycle = 0;
  int marker_in = SCAN_BOUND;
  int length [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int zeros [CHAINS];
  int ones [CHAINS];

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
      zeros[chain] = 0;
      ones[chain] = 0;
    end
    shifting = 1'b1;
  end

  // Inputs change and outputs are sampled on the falling edge, half a cycle from the capturing edge.
  always @(negedge scan_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        if (cycle > marker_in && scan_out[chain] === 1'b1) begin
          length[chain] = cycle - marker_in;
        end
      end else if (compared[chain] < PATTERN_BITS) begin
        if (scan_out[chain] !== pattern_bit(compared[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $display("SCAN chain %0d bit %0d after the marker: %b, expected %b", chain, compared[chain],
                     scan_out[chain], pattern_bit(compared[chain]));
          end
        end
        if (scan_out[chain] === 1'b0) zeros[chain]++;
        if (scan_out[chain] === 1'b1) ones[chain]++;
        compared[chain]++;
      end
    end

    if (cycle < marker_in) begin
      scan_in <= 4'b0000;
    end else if (cycle == marker_in) begin
      scan_in <= 4'b1111;
    end else begin
      scan_in <= {CHAINS{pattern_bit(cycle - marker_in - 1)}};
    end
    cycle++;
  end

  // Verdict once every chain has returned its pattern, or the bound has passed
  initial begin
    int total;
    int failures;
    wait (cycle >= marker_in + 1);
    wait (cycle >= 2 * SCAN_BOUND + PATTERN_BITS + 2 ||
          (compared[0] >= PATTERN_BITS && compared[1] >= PATTERN_BITS &&
           compared[2] >= PATTERN_BITS && compared[3] >= PATTERN_BITS));
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d traced %0d compared %0d zeros %0d ones %0d mismatches %0d", chain,
               length[chain], SCAN_TRACED[chain], compared[chain], zeros[chain], ones[chain], mismatches[chain]);
      if (length[chain] < 0) begin
        $display("SCAN chain %0d: the marker never reached scan_out[%0d] within %0d cycles", chain, chain, SCAN_BOUND);
        failures++;
      end else begin
        total += length[chain];
      end
      if (length[chain] != SCAN_TRACED[chain] || compared[chain] < PATTERN_BITS || mismatches[chain] != 0 ||
          zeros[chain] == 0 || ones[chain] == 0) begin
        failures++;
      end
    end
    $display("SCAN flops on chains %0d, scan flops in the netlist %0d", total, SCAN_FLOPS);
    $display("SCAN reset samples while shifting %0d on %0d reset and set nets", reset_samples, SCAN_RESET_COUNT);
    if (total != SCAN_FLOPS) failures++;
    if (reset_samples != 0) failures++;
    if (failures != 0) begin
      $error("SCAN FAIL: %0d faults", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
