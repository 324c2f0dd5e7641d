// Sector partition: eight trigger links merged into one stream, eight tag links
module ctu_sector #(
  parameter int FIFO_DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   trg_valid,
  input  logic [255:0] trg_data,
  output logic [7:0]   trg_ready,
  output logic [7:0]   tag_valid,
  output logic [255:0] tag_data,
  input  logic [7:0]   tag_ready,
  output logic         mrg_valid,
  output logic [33:0]  mrg_data,
  output logic         mrg_free,
  input  logic         mrg_ready,
  input  logic         tq_valid,
  input  logic [31:0]  tq_data,
  output logic         tq_ready,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Registers
  logic [7:0]       link_enable;
  logic [15:0]      stall_timeout;
  logic [15:0]      tag_timeout;
  logic [7:0][15:0] point_delay;
  logic             age_tick;
  logic [7:0][1:0]  late_increment;
  logic [7:0]       type_error;
  logic [7:0]       tag_drop;

  // Link FIFOs and delay adders
  logic [7:0]       fifo_valid;
  logic [7:0][31:0] fifo_data;
  logic [7:0]       fifo_ready;
  logic [7:0]       link_valid;
  logic [7:0][33:0] link_data;
  logic [7:0]       link_ready;

  for (genvar i = 0; i < 8; i++) begin : g_link
    ctu_link_fifo #(.FIFO_DEPTH(FIFO_DEPTH)) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .trg_valid (trg_valid[i]),
      .trg_data  (trg_data[32*i +: 32]),
      .trg_ready (trg_ready[i]),
      .out_valid (fifo_valid[i]),
      .out_data  (fifo_data[i]),
      .out_ready (fifo_ready[i])
    );

    ctu_delay_add #(.LINK_ID(i)) u_delay (
      .clk         (clk),
      .rst_n       (rst_n),
      .point_delay (point_delay[i]),
      .link_enable (link_enable[i]),
      .in_valid    (fifo_valid[i]),
      .in_data     (fifo_data[i]),
      .in_ready    (fifo_ready[i]),
      .out_valid   (link_valid[i]),
      .out_data    (link_data[i]),
      .out_ready   (link_ready[i]),
      .type_error  (type_error[i])
    );
  end

  // Merge tree
  ctu_sector_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .age_tick       (age_tick),
    .link_enable    (link_enable),
    .stall_timeout  (stall_timeout),
    .in_valid       (link_valid),
    .in_data        (link_data),
    .in_ready       (link_ready),
    .mrg_valid      (mrg_valid),
    .mrg_data       (mrg_data),
    .mrg_free       (mrg_free),
    .mrg_ready      (mrg_ready),
    .late_increment (late_increment)
  );

  // Tags
  logic [7:0][31:0] tag_words;

  ctu_tag_fanout u_tags (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_enable (link_enable),
    .tag_timeout (tag_timeout),
    .tq_valid    (tq_valid),
    .tq_data     (tq_data),
    .tq_ready    (tq_ready),
    .tag_valid   (tag_valid),
    .tag_data    (tag_words),
    .tag_ready   (tag_ready),
    .tag_drop    (tag_drop)
  );

  assign tag_data = tag_words;

  // Register ring
  ctu_ring_node u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .link_enable    (link_enable),
    .stall_timeout  (stall_timeout),
    .tag_timeout    (tag_timeout),
    .point_delay    (point_delay),
    .age_tick       (age_tick),
    .late_increment (late_increment),
    .type_error     (type_error),
    .tag_drop       (tag_drop)
  );

  // Scan chains are stitched in the layout flow, and scan_mode has no use inside the sector
  logic unused_scan;

  assign unused_scan = scan_mode ^ (^scan_in);
  assign scan_out = '0;

endmodule
