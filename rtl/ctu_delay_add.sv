// Pointing delay adder and type decode for one trigger link
module ctu_delay_add #(
  parameter int LINK_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] point_delay,
  input  logic        link_enable,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [33:0] out_data,
  input  logic        out_ready,
  output logic        type_error
);

  localparam logic [2:0] LINK = 3'(LINK_ID);

  // Type decode
  logic trigger;
  logic heartbeat;
  logic malformed;
  logic keep;

  assign trigger = in_data[31:30] == 2'b01;
  assign heartbeat = in_data[31:30] == 2'b10;
  assign malformed = !trigger && !heartbeat;

  // Words of a disabled link are taken from the FIFO and dropped, so the
  // link drains and holds nothing stale for the time it is enabled again.
  assign keep = !malformed && link_enable;

  // Corrected time
  logic [29:0] corrected_time;

  assign corrected_time = in_data[29:0] + {14'd0, point_delay};

  // Output register
  logic out_space;
  logic load;

  assign out_space = !out_valid || out_ready;
  assign in_ready = !keep || out_space;
  assign load = in_valid && keep && out_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_data <= {heartbeat, LINK, corrected_time};
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Malformed word pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      type_error <= 1'b0;
    end else begin
      type_error <= in_valid && malformed;
    end
  end

endmodule
