// The testbench's reset_split run, with a probe of the APB bridge's state and its split

module ctu_reset_split_tb;

  timeunit 1ns;
  timeprecision 1ps;

  ctu_tb #(
    .DEFAULT_TEST ("reset_split")
  ) bench ();

  initial bench.probe_present = 1;

  // accesses that the bridge hands to the main clock
  always @(posedge bench.trig_clk)
    if (bench.dut.u_apb_bridge.request_valid === 1'b1) bench.main_requests++;

  // pclk side of the bridge: 1 in APB_WAIT, 2 in APB_REQUEST
  always @* begin
    bench.bridge_state = int'(bench.dut.u_apb_bridge.apb_state);
    bench.bridge_acknowledged = bench.dut.u_apb_bridge.main_ack_sync === 1'b1;
    bench.bridge_waiting = bench.dut.u_apb_bridge.main_ack_sync === 1'b1 ||
                           bench.dut.u_apb_bridge.main_busy_sync === 1'b1;
  end

  // Registers of the bridge can see a level that trig_rst_n clears on either
  // side of one pclk edge. The simulator shows each the same value, so the
  // bench lets the reset fall just after the edge, and request, and in
  // APB_WAIT also main_lost, are set here as a fall just before it would have
  // set them.
  always @(bench.split_request) begin
    bench.dut.u_apb_bridge.request <= 1'b1;
    if (bench.split_lost) bench.dut.u_apb_bridge.main_lost <= 1'b1;
  end

endmodule
