// Trigger link input FIFO with clock-gated entries
module ctu_link_fifo #(
  parameter int FIFO_DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trg_valid,
  input  logic [31:0] trg_data,
  output logic        trg_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready
);

  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(FIFO_DEPTH);
  localparam logic [COUNT_WIDTH-1:0] ALMOST_FULL_COUNT = COUNT_WIDTH'(FIFO_DEPTH - 1);

  // Both pointers are one-hot, so an entry's clock enable and its read
  // select come straight from a register bit.
  logic [FIFO_DEPTH-1:0]  write_select;
  logic [FIFO_DEPTH-1:0]  read_select;
  logic [COUNT_WIDTH-1:0] count;
  logic                   write;
  logic                   read;

  assign write = trg_valid && trg_ready;
  assign read = out_valid && out_ready;

  // Entries
  logic [FIFO_DEPTH-1:0][31:0] entry;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    ctu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write && write_select[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= trg_data;
      end
    end

    assign entry[k] = word;
  end

  // Read mux
  always_comb begin
    out_data = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      out_data = out_data | (entry[k] & {32{read_select[k]}});
    end
  end

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= FIFO_DEPTH'(1);
    end else if (write) begin
      write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= FIFO_DEPTH'(1);
    end else if (read) begin
      read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write && !read) begin
      count <= count + 1'b1;
    end else if (read && !write) begin
      count <= count - 1'b1;
    end
  end

  // Registered flags
  logic ready_next;
  logic valid_next;

  always_comb begin
    case ({write, read})
      2'b10:   ready_next = count < ALMOST_FULL_COUNT;
      2'b01:   ready_next = 1'b1;
      default: ready_next = count != FULL_COUNT;
    endcase
  end

  always_comb begin
    case ({write, read})
      2'b10:   valid_next = 1'b1;
      2'b01:   valid_next = count > COUNT_WIDTH'(1);
      default: valid_next = count != '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      trg_ready <= ready_next;
      out_valid <= valid_next;
    end
  end

endmodule
