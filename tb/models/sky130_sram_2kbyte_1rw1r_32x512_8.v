// Simulation model of the 2 kbyte 1rw1r SRAM macro (512 words of 32 bits)
// Inputs are sampled with nonblocking assignments, because the kit's model
// samples them with blocking ones and can see post-edge values in Verilator.
// Read data is valid from the falling edge to the next rising edge, and a read
// of the word written in the same cycle gives X.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout             vccd1,
  inout             vssd1,
`endif
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  wire write0;
  wire read0;
  wire read1;
  wire collision;

  assign write0 = !csb0_reg && !web0_reg;
  assign read0 = !csb0_reg && web0_reg;
  assign read1 = !csb1_reg;
  assign collision = write0 && read1 && (addr0_reg == addr1_reg);

  // Port 0
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg <= csb0;
      web0_reg <= web0;
      wmask0_reg <= wmask0;
      addr0_reg <= addr0;
      din0_reg <= din0;
      dout0 <= 32'bx;
    end else begin
      if (write0) begin
        if (wmask0_reg[0])
          mem[addr0_reg][7:0] <= din0_reg[7:0];
        if (wmask0_reg[1])
          mem[addr0_reg][15:8] <= din0_reg[15:8];
        if (wmask0_reg[2])
          mem[addr0_reg][23:16] <= din0_reg[23:16];
        if (wmask0_reg[3])
          mem[addr0_reg][31:24] <= din0_reg[31:24];
      end
      if (read0)
        dout0 <= mem[addr0_reg];
    end
  end

  // Port 1
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg <= csb1;
      addr1_reg <= addr1;
      dout1 <= 32'bx;
    end else if (read1) begin
      if (collision) begin
        $display("%m: WARNING: read and write of address %h in one cycle", addr1_reg);
        dout1 <= 32'bx;
      end else begin
        dout1 <= mem[addr1_reg];
      end
    end
  end

endmodule
