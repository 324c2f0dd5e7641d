// Merge of the four sector streams into the top's time-ordered stream. Each
// sector stream lands in a two-entry skid buffer, gets its sector number put
// in front of the link number, and enters a tree of three merge nodes. A
// sector is marked free, so that it does not hold the tree back, when it is
// disabled, or when it has shown no word for the stall timeout and its own
// merge shows mrg_free: no link holds it back and no word is in flight. A
// sector that one live link holds back is therefore never freed here, so its
// backlog is not dropped as late when that link times out. Late drops are
// counted per sector for the register block.
module ctu_top_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             age_tick,
  input  logic [3:0]       sector_enable,
  input  logic [15:0]      stall_timeout,

  input  logic [3:0]       mrg_valid,
  input  logic [3:0][33:0] mrg_data,
  input  logic [3:0]       mrg_free,
  output logic [3:0]       mrg_ready,

  output logic             out_valid,
  output logic [35:0]      out_data,
  output logic [3:0][1:0]  late_increment
);

  // Sector inputs to the tree
  logic [3:0]       head_valid;
  logic [3:0][35:0] head_word;
  logic [3:0]       head_ready;
  logic [3:0]       head_late;
  logic [3:0]       sector_free;

  for (genvar k = 0; k < 4; k++) begin : g_sector
    logic        tail_valid;
    logic [33:0] head_data;
    logic [33:0] tail_data;
    logic        push;
    logic        pop;

    assign push = mrg_valid[k] && mrg_ready[k];
    assign pop = head_ready[k];

    // Skid buffer, head always in entry 0
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[k] <= 1'b0;
        tail_valid <= 1'b0;
        mrg_ready[k] <= 1'b0;
      end else begin
        if (pop) begin
          head_valid[k] <= tail_valid || push;
          tail_valid <= tail_valid && push;
          mrg_ready[k] <= 1'b1;
        end else if (push) begin
          head_valid[k] <= 1'b1;
          tail_valid <= head_valid[k];
          mrg_ready[k] <= !head_valid[k];
        end else begin
          mrg_ready[k] <= !tail_valid;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop && tail_valid) begin
        head_data <= tail_data;
      end else if (push && (pop || !head_valid[k])) begin
        head_data <= mrg_data[k];
      end
      if (push && head_valid[k] && !pop) begin
        tail_data <= mrg_data[k];
      end
    end

    assign head_word[k] = {head_data[33], 2'(k), head_data[32:0]};

    // Stall timer
    logic [15:0] idle_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        idle_count <= '0;
      end else if (head_valid[k]) begin
        idle_count <= '0;
      end else if (idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end
    end

    assign sector_free[k] = !sector_enable[k] || (!head_valid[k] && idle_count >= stall_timeout && mrg_free[k]);
  end

  // Merge tree
  logic [1:0]       level_valid;
  logic [1:0][35:0] level_data;
  logic [1:0]       level_free;
  logic [1:0]       level_ready;
  logic [1:0]       level_late;

  for (genvar m = 0; m < 2; m++) begin : g_level1
    ctu_merge_node #(
      .ID_WIDTH (5)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .age_tick  (age_tick),
      .a_valid   (head_valid[2*m]),
      .a_data    (head_word[2*m]),
      .a_free    (sector_free[2*m]),
      .a_ready   (head_ready[2*m]),
      .a_late    (head_late[2*m]),
      .b_valid   (head_valid[2*m+1]),
      .b_data    (head_word[2*m+1]),
      .b_free    (sector_free[2*m+1]),
      .b_ready   (head_ready[2*m+1]),
      .b_late    (head_late[2*m+1]),
      .out_valid (level_valid[m]),
      .out_data  (level_data[m]),
      .out_free  (level_free[m]),
      .out_ready (level_ready[m])
    );
  end

  // Root node, the window takes a word every cycle
  logic unused_free;

  ctu_merge_node #(
    .ID_WIDTH (5)
  ) u_node_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .age_tick  (age_tick),
    .a_valid   (level_valid[0]),
    .a_data    (level_data[0]),
    .a_free    (level_free[0]),
    .a_ready   (level_ready[0]),
    .a_late    (level_late[0]),
    .b_valid   (level_valid[1]),
    .b_data    (level_data[1]),
    .b_free    (level_free[1]),
    .b_ready   (level_ready[1]),
    .b_late    (level_late[1]),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_free  (unused_free),
    .out_ready (1'b1)
  );

  // Late counts per sector, at most one from each level
  for (genvar k = 0; k < 4; k++) begin : g_late
    logic root_late;

    assign root_late = level_late[k / 2] && (level_data[k / 2][34:33] == 2'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_increment[k] <= '0;
      end else begin
        late_increment[k] <= {1'b0, head_late[k]} + {1'b0, root_late};
      end
    end
  end

endmodule
