// Event acceptance, numbering and the record and tag registers. Every hit of
// the test is one event: it is accepted when the event store and the tag queue
// of every sector it touches still have room, and vetoed otherwise. Room is
// counted here as records and tags accepted and not yet taken at the far side,
// with the take pulses arriving one cycle late from their units.
module ctu_event_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_hit,
  input  logic [7:0]   event_hits,
  input  logic [31:0]  event_mask,
  input  logic [15:0]  event_time,
  input  logic         record_taken,
  input  logic [3:0]   tag_taken,
  output logic         record_valid,
  output logic [63:0]  record_data,
  output logic [3:0]   tag_valid,
  output logic [127:0] tag_data,
  output logic         veto,
  output logic [23:0]  event_number
);

  localparam int STORE_DEPTH = 512;
  localparam int QUEUE_DEPTH = 256;

  // Outstanding records and tags
  logic [9:0] store_count;
  logic [8:0] queue_count [4];

  // A take pulse that is still to be subtracted already frees its place, so
  // the counts can reach exactly the depth and no further.
  logic       store_full;
  logic [3:0] queue_full;
  logic [3:0] needs_tag;

  assign store_full = (store_count == 10'(STORE_DEPTH)) && !record_taken;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      queue_full[k] = (queue_count[k] == 9'(QUEUE_DEPTH)) && !tag_taken[k];
      needs_tag[k] = (event_mask[8*k +: 8] != 8'd0);
    end
  end

  // Decision
  logic vetoed;
  logic accept;

  assign vetoed = test_hit && (store_full || ((needs_tag & queue_full) != 4'd0));
  assign accept = test_hit && !vetoed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= '0;
    end else begin
      case ({accept, record_taken})
        2'b10: store_count <= store_count + 10'd1;
        2'b01: store_count <= store_count - 10'd1;
        default: store_count <= store_count;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        queue_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        case ({accept && needs_tag[k], tag_taken[k]})
          2'b10: queue_count[k] <= queue_count[k] + 9'd1;
          2'b01: queue_count[k] <= queue_count[k] - 9'd1;
          default: queue_count[k] <= queue_count[k];
        endcase
      end
    end
  end

  // Event number and pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_number <= '0;
      veto <= 1'b0;
      record_valid <= 1'b0;
      tag_valid <= '0;
    end else begin
      veto <= vetoed;
      record_valid <= accept;
      tag_valid <= needs_tag & {4{accept}};
      if (accept) begin
        event_number <= event_number + 24'd1;
      end
    end
  end

  // Record and tag fields
  logic [23:0] accepted_number;
  logic [15:0] accepted_time;
  logic [7:0]  accepted_hits;
  logic [31:0] accepted_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_number <= '0;
      accepted_time <= '0;
      accepted_hits <= '0;
      accepted_mask <= '0;
    end else if (accept) begin
      accepted_number <= event_number;
      accepted_time <= event_time;
      accepted_hits <= event_hits;
      accepted_mask <= event_mask;
    end
  end

  assign record_data = {accepted_number[7:0], accepted_time, accepted_hits, accepted_mask};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tag_data[32*k +: 32] = {accepted_number, accepted_mask[8*k +: 8]};
    end
  end

endmodule
