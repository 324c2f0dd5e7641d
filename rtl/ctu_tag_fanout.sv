// Tag fan-out from the top's tag queue to the camera links.
// A tag from tq waits in the input register until every enabled link whose
// mask bit is set has taken it into its own output register. A link whose tag
// waits TAG_TIMEOUT cycles goes into a discard state, in which its later tags
// are dropped and counted, so a dead camera holds up only itself.
module ctu_tag_fanout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       link_enable,
  input  logic [15:0]      tag_timeout,
  input  logic             tq_valid,
  input  logic [31:0]      tq_data,
  output logic             tq_ready,
  output logic [7:0]       tag_valid,
  output logic [7:0][31:0] tag_data,
  input  logic [7:0]       tag_ready,
  output logic [7:0]       tag_drop
);

  // Input register
  logic [31:0] head;
  logic        head_valid;
  logic        head_write;
  logic        head_retire;

  assign head_write = tq_valid && tq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_write) begin
      head <= tq_data;
    end
  end

  // tq_ready is registered, so it only rises once the head has been retired
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tq_ready <= 1'b0;
    end else begin
      head_valid <= head_write || (head_valid && !head_retire);
      tq_ready <= !head_write && !(head_valid && !head_retire);
    end
  end

  // Retire the head tag
  logic [7:0] port_free;
  logic [7:0] discard;
  logic [7:0] addressed;
  logic [7:0] load;
  logic [7:0] drop;

  assign port_free = ~tag_valid | tag_ready;
  assign addressed = head[7:0] & link_enable;
  assign head_retire = head_valid && ((~addressed | port_free | discard) == 8'hFF);
  assign load = {8{head_retire}} & addressed & port_free;
  assign drop = {8{head_retire}} & head[7:0] & ~(link_enable & port_free);

  // Link output registers
  // A data register loads whenever its port is free. Only tag_valid waits for
  // the whole tag to be retired, which keeps the wide enables off the path
  // from tag_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= load | (tag_valid & ~tag_ready);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_link
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_data[i] <= '0;
      end else if (port_free[i] && head_valid) begin
        tag_data[i] <= head;
      end
    end
  end

  // Tag timeouts
  for (genvar i = 0; i < 8; i++) begin : g_timeout
    logic [15:0] wait_count;
    logic [15:0] wait_next;

    assign wait_next = (wait_count == 16'hFFFF) ? wait_count : wait_count + 16'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_count <= '0;
        discard[i] <= 1'b0;
      end else if (port_free[i]) begin
        wait_count <= '0;
        discard[i] <= 1'b0;
      end else begin
        wait_count <= wait_next;
        discard[i] <= discard[i] || (wait_next >= tag_timeout);
      end
    end
  end

  // Drop pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_drop <= '0;
    end else begin
      tag_drop <= drop;
    end
  end

endmodule
