// Coincidence window of the 16 latest triggers, newest in position 0. A new
// trigger drops the entries that are more than the width older, and only the
// positions up to the first free one shift, so the oldest entry leaves only
// when all 16 are held. A live bit on each entry marks a sequence number above
// the floor: after a hit in the test stage only the entry written at the last
// edge stays live, since it is newer than the trigger that was tested.
module ctu_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        age_tick,
  input  logic [7:0]  window_width,
  input  logic        merge_valid,
  input  logic [35:0] merge_data,
  input  logic        test_hit,
  output logic [31:0] mask_all,
  output logic [31:0] mask_newest,
  output logic [15:0] newest_time
);

  localparam int DEPTH = 16;

  // Entries
  logic [29:0]      entry_time [DEPTH];
  logic [4:0]       entry_telescope [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_live;
  logic             newest_written;
  logic [4:0]       idle_ticks;

  // Incoming trigger
  logic        insert;
  logic [4:0]  new_telescope;
  logic [29:0] new_time;
  logic [31:0] new_bit;

  assign insert = merge_valid && !merge_data[35];
  assign new_telescope = merge_data[34:30];
  assign new_time = merge_data[29:0];

  always_comb begin
    new_bit = '0;
    new_bit[new_telescope] = 1'b1;
  end

  // Floor update from the last test
  logic [DEPTH-1:0] live_now;

  always_comb begin
    live_now = entry_live & {DEPTH{!test_hit}};
    live_now[0] = entry_live[0] && (!test_hit || newest_written);
  end

  // Expiry by the unsigned modulo age. The age is at most the width (255 ns)
  // only if its upper 22 bits are zero, which we test as an equality of the
  // upper time bits, with the borrow of the lower byte taken from a shared
  // decrement. That avoids a 30-bit subtraction for each of the 16 entries.
  logic [21:0]      new_upper_less_one;
  logic [DEPTH-1:0] keep;

  assign new_upper_less_one = new_time[29:8] - 22'd1;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [8:0] lower_age;
      logic       upper_match;
      lower_age = {1'b0, new_time[7:0]} - {1'b0, entry_time[i][7:0]};
      if (lower_age[8]) begin
        upper_match = (entry_time[i][29:8] == new_upper_less_one);
      end else begin
        upper_match = (entry_time[i][29:8] == new_time[29:8]);
      end
      keep[i] = entry_valid[i] && (!insert || (upper_match && (lower_age[7:0] <= window_width)));
    end
  end

  // Shift up to the first free position
  logic [DEPTH-1:0] shift;
  logic             oldest_leaves;

  always_comb begin
    logic all_kept;
    all_kept = insert;
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = all_kept;
      all_kept = all_kept && keep[i];
    end
    oldest_leaves = all_kept;
  end

  // Idle clear after 16 age ticks without a trigger
  logic clear;

  assign clear = age_tick && !insert && (idle_ticks == 5'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_ticks <= '0;
    end else if (insert) begin
      idle_ticks <= '0;
    end else if (age_tick && !idle_ticks[4]) begin
      idle_ticks <= idle_ticks + 5'd1;
    end
  end

  // Entry update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_time[i] <= '0;
        entry_telescope[i] <= '0;
      end
    end else if (insert) begin
      entry_time[0] <= new_time;
      entry_telescope[0] <= new_telescope;
      for (int i = 1; i < DEPTH; i++) begin
        if (shift[i]) begin
          entry_time[i] <= entry_time[i-1];
          entry_telescope[i] <= entry_telescope[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_live <= '0;
      newest_written <= 1'b0;
    end else begin
      newest_written <= insert;
      if (clear) begin
        entry_valid <= '0;
      end else begin
        for (int i = 1; i < DEPTH; i++) begin
          if (shift[i]) begin
            entry_valid[i] <= 1'b1;
            entry_live[i] <= live_now[i-1];
          end else begin
            entry_valid[i] <= keep[i];
            entry_live[i] <= live_now[i];
          end
        end
        if (insert) begin
          entry_valid[0] <= 1'b1;
          entry_live[0] <= 1'b1;
        end else begin
          entry_valid[0] <= keep[0];
          entry_live[0] <= live_now[0];
        end
      end
    end
  end

  // Candidate masks
  logic [DEPTH-1:0] counted;
  logic [31:0]      window_bits;

  assign counted = keep & live_now & ~{oldest_leaves, {(DEPTH-1){1'b0}}};

  always_comb begin
    window_bits = new_bit;
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < 32; k++) begin
        window_bits[k] = window_bits[k] || (counted[i] && (entry_telescope[i] == k[4:0]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_all <= '0;
      mask_newest <= '0;
    end else begin
      mask_all <= window_bits & {32{insert}};
      mask_newest <= new_bit & {32{insert}};
    end
  end

  assign newest_time = entry_time[0][23:8];

endmodule
