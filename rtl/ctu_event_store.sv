// Event store, two 512x32 SRAMs side by side as one 512x64 FIFO, with a
// two-record prefetch buffer in front of the DAQ port. Read data waits in the
// SRAM wrappers' registers until it moves on to the output or skid register.
// A read is issued only if at most two of these three registers will be full
// after the edge, which still passes one record a cycle with daq_ready high.
module ctu_event_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_taken,
  output logic        daq_valid,
  output logic [63:0] daq_data,
  input  logic        daq_ready
);

  // Pointers with a wrap bit
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic       stored;

  assign stored = (write_pointer != read_pointer);

  // Read data, output and skid registers
  logic [63:0] read_data;
  logic        read_pending;
  logic        unused_read_pending;
  logic        read_held;
  logic        skid_valid;
  logic [63:0] skid_data;

  logic take;
  logic output_free;
  logic read_moves;
  logic output_next;
  logic skid_next;
  logic held_next;
  logic skid_load;
  logic read;

  assign take = daq_valid && daq_ready;
  assign output_free = !daq_valid || take;
  assign read_moves = read_held && (output_free || !skid_valid);

  assign output_next = output_free ? (skid_valid || read_held) : 1'b1;
  assign skid_next = output_free ? (skid_valid && read_held) : (skid_valid || read_held);
  assign held_next = read_pending || (read_held && !read_moves);

  // The held record goes to the skid register when the output keeps its
  // record and the skid is empty, or when the skid moves on to the output.
  assign skid_load = read_held && (output_free == skid_valid);

  // At most two of three registers full after this edge
  assign read = stored && !(output_next && skid_next && held_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_held <= 1'b0;
      skid_valid <= 1'b0;
      daq_valid <= 1'b0;
      record_taken <= 1'b0;
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 10'd1;
      end
      read_held <= held_next;
      skid_valid <= skid_next;
      daq_valid <= output_next;
      record_taken <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      daq_data <= '0;
      skid_data <= '0;
    end else begin
      if (output_free) begin
        daq_data <= skid_valid ? skid_data : read_data;
      end
      if (skid_load) begin
        skid_data <= read_data;
      end
    end
  end

  // SRAMs, low and high halves of the record
  ctu_sram_512x32 u_sram_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (record_valid),
    .write_address (write_pointer[8:0]),
    .write_data    (record_data[31:0]),
    .read_enable   (read),
    .read_address  (read_pointer[8:0]),
    .read_pending  (read_pending),
    .read_data     (read_data[31:0])
  );

  ctu_sram_512x32 u_sram_high (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (record_valid),
    .write_address (write_pointer[8:0]),
    .write_data    (record_data[63:32]),
    .read_enable   (read),
    .read_address  (read_pointer[8:0]),
    .read_pending  (unused_read_pending),
    .read_data     (read_data[63:32])
  );

endmodule
