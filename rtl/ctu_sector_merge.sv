// Eight-link merge tree of the sector, with stall timeouts and late counting.
// Seven merge nodes in three levels bring the eight delay adder outputs into
// one stream in corrected-time order. A leaf input is free while its link is
// disabled or has shown no word for STALL_TIMEOUT cycles. The root's free bit
// goes out as mrg_free, so that the top waits for a sector while one of its
// links still holds it back. Late drops at every node are summed per link
// into a registered increment of 0 to 3.
module ctu_sector_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             age_tick,
  input  logic [7:0]       link_enable,
  input  logic [15:0]      stall_timeout,
  input  logic [7:0]       in_valid,
  input  logic [7:0][33:0] in_data,
  output logic [7:0]       in_ready,
  output logic             mrg_valid,
  output logic [33:0]      mrg_data,
  output logic             mrg_free,
  input  logic             mrg_ready,
  output logic [7:0][1:0]  late_increment
);

  // Stall timeouts
  logic [7:0] link_free;

  for (genvar i = 0; i < 8; i++) begin : g_stall
    logic [15:0] idle_count;
    logic [15:0] idle_next;

    always_comb begin
      if (in_valid[i]) begin
        idle_next = '0;
      end else if (idle_count == 16'hFFFF) begin
        idle_next = idle_count;
      end else begin
        idle_next = idle_count + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        idle_count <= '0;
        link_free[i] <= 1'b0;
      end else begin
        idle_count <= idle_next;
        link_free[i] <= !link_enable[i] || (idle_next >= stall_timeout);
      end
    end
  end

  // Level 1
  logic [3:0]       first_valid;
  logic [3:0][33:0] first_data;
  logic [3:0]       first_free;
  logic [3:0]       first_ready;
  logic [7:0]       first_late;

  for (genvar k = 0; k < 4; k++) begin : g_first
    ctu_merge_node #(.ID_WIDTH(3)) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .age_tick  (age_tick),
      .a_valid   (in_valid[2*k]),
      .a_data    (in_data[2*k]),
      .a_free    (link_free[2*k]),
      .a_ready   (in_ready[2*k]),
      .a_late    (first_late[2*k]),
      .b_valid   (in_valid[2*k+1]),
      .b_data    (in_data[2*k+1]),
      .b_free    (link_free[2*k+1]),
      .b_ready   (in_ready[2*k+1]),
      .b_late    (first_late[2*k+1]),
      .out_valid (first_valid[k]),
      .out_data  (first_data[k]),
      .out_free  (first_free[k]),
      .out_ready (first_ready[k])
    );
  end

  // Level 2
  logic [1:0]       second_valid;
  logic [1:0][33:0] second_data;
  logic [1:0]       second_free;
  logic [1:0]       second_ready;
  logic [3:0]       second_late;

  for (genvar k = 0; k < 2; k++) begin : g_second
    ctu_merge_node #(.ID_WIDTH(3)) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .age_tick  (age_tick),
      .a_valid   (first_valid[2*k]),
      .a_data    (first_data[2*k]),
      .a_free    (first_free[2*k]),
      .a_ready   (first_ready[2*k]),
      .a_late    (second_late[2*k]),
      .b_valid   (first_valid[2*k+1]),
      .b_data    (first_data[2*k+1]),
      .b_free    (first_free[2*k+1]),
      .b_ready   (first_ready[2*k+1]),
      .b_late    (second_late[2*k+1]),
      .out_valid (second_valid[k]),
      .out_data  (second_data[k]),
      .out_free  (second_free[k]),
      .out_ready (second_ready[k])
    );
  end

  // Level 3
  logic [1:0] third_late;

  ctu_merge_node #(.ID_WIDTH(3)) u_third (
    .clk       (clk),
    .rst_n     (rst_n),
    .age_tick  (age_tick),
    .a_valid   (second_valid[0]),
    .a_data    (second_data[0]),
    .a_free    (second_free[0]),
    .a_ready   (second_ready[0]),
    .a_late    (third_late[0]),
    .b_valid   (second_valid[1]),
    .b_data    (second_data[1]),
    .b_free    (second_free[1]),
    .b_ready   (second_ready[1]),
    .b_late    (third_late[1]),
    .out_valid (mrg_valid),
    .out_data  (mrg_data),
    .out_free  (mrg_free),
    .out_ready (mrg_ready)
  );

  // Late words per link
  // A word of link i can only reach the level 2 input on side (i / 2) mod 2
  // and the level 3 input on side i / 4, so each level adds at most one.
  for (genvar i = 0; i < 8; i++) begin : g_late
    logic second_hit;
    logic third_hit;
    logic [1:0] sum;

    assign second_hit = second_late[i/2] && (first_data[i/2][32:30] == 3'(i));
    assign third_hit = third_late[i/4] && (second_data[i/4][32:30] == 3'(i));
    assign sum = 2'(first_late[i]) + 2'(second_hit) + 2'(third_hit);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_increment[i] <= '0;
      end else begin
        late_increment[i] <= sum;
      end
    end
  end

endmodule
