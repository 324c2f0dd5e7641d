// 512x32 SRAM, port 0 writes and port 1 reads, with the read data registered
module ctu_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic        read_pending,
  output logic [31:0] read_data
);

  // A gate that the reset holds open lets the registers behind it see the
  // reset in simulation too, where a reset that is low from the start gives
  // no edge; the first edge after the reset then finds the gate shut again.
  logic in_reset;

  assign in_reset = !rst_n;

  logic [31:0] macro_data;
  logic        read_clk;
  logic        data_clk;

  // The read port is clocked only in a cycle with a read, and the data
  // register only in the cycle after it. The write port keeps the free clock.
  ctu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ctu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_reset || read_pending),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );
  logic [31:0] unused_port0_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (read_clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // The macro drives dout1 only from the falling edge after a read until the
  // next rising edge, so the data is caught right away and then held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
