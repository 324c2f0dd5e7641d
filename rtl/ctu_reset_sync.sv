// Reset synchronizer with a scan bypass
module ctu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // The bypass sits after the last register so that shifting never resets one.
  assign rst_out_n = scan_mode ? rst_in_n : sync_second;

endmodule
