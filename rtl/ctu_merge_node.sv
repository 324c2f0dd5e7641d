// Two-input merge node of the trigger tree, used in the sector and the top.
// It keeps a horizon (time of the last word taken) for each input and for its
// output, each with a valid bit that ages out. A trigger passes when the other
// input's head, or else its horizon, is not earlier, and heartbeats and late
// words are consumed at once. A heartbeat goes out only in a cycle without a
// trigger to send, carrying the earliest bound of the inputs that hold us back.
module ctu_merge_node #(
  parameter int ID_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 age_tick,
  input  logic                 a_valid,
  input  logic [ID_WIDTH+30:0] a_data,
  input  logic                 a_free,
  output logic                 a_ready,
  output logic                 a_late,
  input  logic                 b_valid,
  input  logic [ID_WIDTH+30:0] b_data,
  input  logic                 b_free,
  output logic                 b_ready,
  output logic                 b_late,
  output logic                 out_valid,
  output logic [ID_WIDTH+30:0] out_data,
  output logic                 out_free,
  input  logic                 out_ready
);

  localparam int WIDTH = ID_WIDTH + 31;

  // Bit 0: x is earlier than y. Bit 1: y is earlier than x. Both are clear
  // for equal times and for times exactly 2^29 apart. One subtraction serves
  // both directions.
  function automatic logic [1:0] order(input logic [29:0] x, input logic [29:0] y);
    logic [29:0] difference;
    difference = y - x;
    order[0] = !difference[29] && (difference != 30'd0);
    order[1] = difference[29] && (difference[28:0] != 29'd0);
  endfunction

  // x is later than y
  function automatic logic later(input logic [29:0] x, input logic [29:0] y);
    logic [29:0] difference;
    difference = y - x;
    return difference[29] && (difference[28:0] != 29'd0);
  endfunction

  // Head words
  logic                a_heartbeat;
  logic [ID_WIDTH-1:0] a_id;
  logic [29:0]         a_time;
  logic                b_heartbeat;
  logic [ID_WIDTH-1:0] b_id;
  logic [29:0]         b_time;

  assign a_heartbeat = a_data[WIDTH-1];
  assign a_id = a_data[30 +: ID_WIDTH];
  assign a_time = a_data[29:0];
  assign b_heartbeat = b_data[WIDTH-1];
  assign b_id = b_data[30 +: ID_WIDTH];
  assign b_time = b_data[29:0];

  // Horizons
  logic                a_horizon_valid;
  logic [29:0]         a_horizon;
  logic [ID_WIDTH-1:0] a_horizon_id;
  logic [3:0]          a_age;
  logic                b_horizon_valid;
  logic [29:0]         b_horizon;
  logic [ID_WIDTH-1:0] b_horizon_id;
  logic [3:0]          b_age;
  logic                out_horizon_valid;
  logic [29:0]         out_horizon;
  logic [3:0]          out_age;

  // The output register keeps the time of the last word sent
  assign out_horizon = out_data[29:0];

  // Time compares, all in parallel
  logic [1:0] head_a_head_b;
  logic [1:0] horizon_a_head_b;
  logic [1:0] head_a_output;
  logic [1:0] head_b_output;
  logic       horizon_b_before_head_a;
  logic       horizon_b_before_horizon_a;
  logic       horizon_a_after_output;
  logic       horizon_b_after_output;

  assign head_a_head_b = order(a_time, b_time);
  assign horizon_a_head_b = order(a_horizon, b_time);
  assign head_a_output = order(a_time, out_horizon);
  assign head_b_output = order(b_time, out_horizon);
  assign horizon_b_before_head_a = later(a_time, b_horizon);
  assign horizon_b_before_horizon_a = later(a_horizon, b_horizon);
  assign horizon_a_after_output = later(a_horizon, out_horizon);
  assign horizon_b_after_output = later(b_horizon, out_horizon);

  // Late words and live heads
  logic a_live;
  logic b_live;
  logic a_trigger;
  logic b_trigger;
  logic a_beat;
  logic b_beat;

  assign a_late = a_valid && out_horizon_valid && head_a_output[0];
  assign b_late = b_valid && out_horizon_valid && head_b_output[0];
  assign a_live = a_valid && !a_late;
  assign b_live = b_valid && !b_late;
  assign a_trigger = a_live && !a_heartbeat;
  assign b_trigger = b_live && !b_heartbeat;
  assign a_beat = a_live && a_heartbeat;
  assign b_beat = b_live && b_heartbeat;

  // An input with a live head is judged by that head even when it is free, so
  // that a word arriving just as its link times out is not overtaken.
  logic a_holds;
  logic b_holds;
  logic a_bound_valid;
  logic b_bound_valid;
  logic b_blocks_a;
  logic a_blocks_b;

  assign a_holds = a_live || !a_free;
  assign b_holds = b_live || !b_free;
  assign a_bound_valid = a_live || a_horizon_valid;
  assign b_bound_valid = b_live || b_horizon_valid;

  always_comb begin
    if (b_live) begin
      b_blocks_a = head_a_head_b[1];
    end else if (b_free) begin
      b_blocks_a = 1'b0;
    end else begin
      b_blocks_a = !b_horizon_valid || horizon_b_before_head_a;
    end
  end

  always_comb begin
    if (a_live) begin
      a_blocks_b = head_a_head_b[0];
    end else if (a_free) begin
      a_blocks_b = 1'b0;
    end else begin
      a_blocks_b = !a_horizon_valid || horizon_a_head_b[0];
    end
  end

  // Trigger selection, A first at equal times
  logic out_space;
  logic a_pass;
  logic b_pass;
  logic send_a;
  logic send_b;

  assign out_space = !out_valid || out_ready;
  assign a_pass = a_trigger && !b_blocks_a;
  assign b_pass = b_trigger && !a_blocks_b;
  assign send_a = out_space && a_pass;
  assign send_b = out_space && b_pass && !a_pass;

  // Heartbeat from the earliest bound
  logic                b_bound_first;
  logic                beat_from_a;
  logic                beat_bounded;
  logic                beat_later;
  logic                send_beat;
  logic [29:0]         beat_time;
  logic [ID_WIDTH-1:0] beat_id;

  always_comb begin
    case ({a_live, b_live})
      2'b11:   b_bound_first = head_a_head_b[1];
      2'b10:   b_bound_first = horizon_b_before_head_a;
      2'b01:   b_bound_first = horizon_a_head_b[1];
      default: b_bound_first = horizon_b_before_horizon_a;
    endcase
  end

  assign beat_from_a = a_holds && (!b_holds || !b_bound_first);
  assign beat_bounded = (a_holds || b_holds) && (!a_holds || a_bound_valid) && (!b_holds || b_bound_valid);

  always_comb begin
    case ({beat_from_a, beat_from_a ? a_live : b_live})
      2'b11:   beat_later = head_a_output[1];
      2'b10:   beat_later = horizon_a_after_output;
      2'b01:   beat_later = head_b_output[1];
      default: beat_later = horizon_b_after_output;
    endcase
  end

  always_comb begin
    if (beat_from_a) begin
      beat_time = a_live ? a_time : a_horizon;
      beat_id = a_live ? a_id : a_horizon_id;
    end else begin
      beat_time = b_live ? b_time : b_horizon;
      beat_id = b_live ? b_id : b_horizon_id;
    end
  end

  assign send_beat = out_space && beat_bounded && (beat_later || !out_horizon_valid) && !a_pass && !b_pass;

  // Handshakes
  logic a_take;
  logic b_take;
  logic load;

  assign a_take = a_beat || send_a;
  assign b_take = b_beat || send_b;
  assign a_ready = a_late || a_take;
  assign b_ready = b_late || b_take;
  assign load = send_a || send_b || send_beat;

  // Input horizons
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_horizon_valid <= 1'b0;
      a_horizon <= '0;
      a_horizon_id <= '0;
      a_age <= '0;
    end else if (a_take) begin
      a_horizon_valid <= 1'b1;
      a_horizon <= a_time;
      a_horizon_id <= a_id;
      a_age <= '0;
    end else if (age_tick) begin
      a_age <= a_age + 4'd1;
      if (a_age == 4'd15) begin
        a_horizon_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_horizon_valid <= 1'b0;
      b_horizon <= '0;
      b_horizon_id <= '0;
      b_age <= '0;
    end else if (b_take) begin
      b_horizon_valid <= 1'b1;
      b_horizon <= b_time;
      b_horizon_id <= b_id;
      b_age <= '0;
    end else if (age_tick) begin
      b_age <= b_age + 4'd1;
      if (b_age == 4'd15) begin
        b_horizon_valid <= 1'b0;
      end
    end
  end

  // Output word and horizon
  logic [WIDTH-1:0] next_word;

  always_comb begin
    if (send_a) begin
      next_word = a_data;
    end else if (send_b) begin
      next_word = b_data;
    end else begin
      next_word = {1'b1, beat_id, beat_time};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_data <= next_word;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_horizon_valid <= 1'b0;
      out_age <= '0;
    end else if (load) begin
      out_horizon_valid <= 1'b1;
      out_age <= '0;
    end else if (age_tick) begin
      out_age <= out_age + 4'd1;
      if (out_age == 4'd15) begin
        out_horizon_valid <= 1'b0;
      end
    end
  end

  // Free towards the next node
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_free <= 1'b0;
    end else begin
      out_free <= a_free && b_free && !a_valid && !b_valid && !(out_valid && !out_ready);
    end
  end

endmodule
