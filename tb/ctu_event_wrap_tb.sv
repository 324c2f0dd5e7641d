// The testbench's event_wrap run, with the event counter preset short of 2^24

module ctu_event_wrap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  ctu_tb #(
    .DEFAULT_TEST ("event_wrap")
  ) bench ();

  // The preset goes in after the main reset has ended inside the design and
  // before the run reads EVENT_NUMBER. A released variable keeps the forced
  // value until the design next counts.
  initial begin
    @(posedge bench.trig_rst_n);
    repeat (6) @(posedge bench.trig_clk);
    #1;
    force bench.dut.u_event_builder.event_number = 24'hFF_FFF8;
    @(posedge bench.trig_clk);
    #1;
    release bench.dut.u_event_builder.event_number;
  end

endmodule
