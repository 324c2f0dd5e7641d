// Eight-subarray test of the window mask, one cycle from registers to
// registers. After a hit the next test uses the newest trigger alone (the
// floor has moved past everything else), otherwise the whole live window. The
// newest mask is one-hot, so its test is a single AND-OR per subarray and the
// registered select picks between the two results after the popcounts.
module ctu_subarray (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] sub_mask,
  input  logic [47:0]  sub_threshold,
  input  logic [31:0]  mask_all,
  input  logic [31:0]  mask_newest,
  input  logic [15:0]  newest_time,
  output logic         test_hit,
  output logic [7:0]   event_hits,
  output logic [31:0]  event_mask,
  output logic [15:0]  event_time
);

  // Population count of 32 bits as a tree of adders
  function automatic logic [5:0] popcount(input logic [31:0] bits);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // Subarray tests
  logic [7:0] hit_all;
  logic [7:0] hit_newest;
  logic [7:0] hits;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [31:0] members;
      logic [5:0]  threshold;
      members = sub_mask[32*j +: 32];
      threshold = sub_threshold[6*j +: 6];
      hit_all[j] = (threshold != 6'd0) && (popcount(mask_all & members) >= threshold);
      hit_newest[j] = (threshold == 6'd1) && ((mask_newest & members) != 32'd0);
    end
  end

  assign hits = test_hit ? hit_newest : hit_all;

  // Test stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_hit <= 1'b0;
      event_hits <= '0;
      event_mask <= '0;
      event_time <= '0;
    end else begin
      test_hit <= (hits != 8'd0);
      event_hits <= hits;
      event_mask <= test_hit ? mask_newest : mask_all;
      event_time <= newest_time;
    end
  end

endmodule
