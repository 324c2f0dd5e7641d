// Tag queue of one sector, a 256-entry SRAM FIFO whose read register drives
// tq_data. A tag written at one edge can be read from the next. A read is only
// issued when the read register will be empty after the coming edge, because
// the sector's take of the held tag is not known early enough, so the link
// carries at most one tag every two cycles. The event builder keeps the queue
// from overflowing.
module ctu_tag_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tag_valid,
  input  logic [31:0] tag_data,
  output logic        tag_taken,
  output logic        tq_valid,
  output logic [31:0] tq_data,
  input  logic        tq_ready
);

  // Pointers with a wrap bit
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       stored;

  assign stored = (write_pointer != read_pointer);

  // Read control
  logic take;
  logic read_pending;
  logic output_next;
  logic read;

  assign take = tq_valid && tq_ready;
  assign output_next = read_pending || (tq_valid && !take);
  assign read = stored && !output_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      tq_valid <= 1'b0;
      tag_taken <= 1'b0;
    end else begin
      if (tag_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      tq_valid <= output_next;
      tag_taken <= take;
    end
  end

  ctu_sram_256x32 u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (tag_valid),
    .write_address (write_pointer[7:0]),
    .write_data    (tag_data),
    .read_enable   (read),
    .read_address  (read_pointer[7:0]),
    .read_pending  (read_pending),
    .read_data     (tq_data)
  );

endmodule
