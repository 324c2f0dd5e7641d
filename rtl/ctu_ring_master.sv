// Register access master on the main clock. An access to the top's own space
// reads or writes the top registers and answers in the next cycle. An access to
// sector k goes out as a six-byte packet with hop count k, and the answer is
// taken from the packet when it comes back from sector 3, with an error if it
// was not marked done. The top registers and counters are held here.
module ctu_ring_master (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            request_valid,
  input  logic            request_write,
  input  logic [11:2]     request_address,
  input  logic [31:0]     request_data,
  output logic            response_valid,
  output logic            response_error,
  output logic [31:0]     response_data,

  output logic            ring_out_valid,
  output logic [7:0]      ring_out_data,
  input  logic            ring_in_valid,
  input  logic [7:0]      ring_in_data,

  output logic [3:0]      sector_enable,
  output logic [15:0]     stall_timeout,
  output logic [15:0]     age_tick_period,
  output logic [7:0]      window_width,
  output logic [7:0][31:0] sub_mask,
  output logic [7:0][5:0] sub_threshold,
  input  logic [23:0]     event_number,
  input  logic            veto,
  input  logic [3:0][1:0] late_increment
);

  localparam logic [31:0] ID_VALUE = 32'h4354_5531;

  // A gate that the reset holds open lets the registers behind it see the
  // reset in simulation too, where a reset that is low from the start gives
  // no edge; the first edge after the reset then finds the gate shut again.
  logic in_reset;

  assign in_reset = !rst_n;

  // Address decode
  logic [3:0] space;
  logic [5:0] index;
  logic       top_access;
  logic       sector_access;
  logic       top_write;

  assign space = request_address[11:8];
  assign index = request_address[7:2];
  assign top_access = request_valid && (space == 4'd0);
  assign sector_access = request_valid && (space >= 4'd1) && (space <= 4'd4);
  assign top_write = top_access && request_write;

  logic [3:0] status;

  // Control registers, each clocked through a gate that opens on a write to it;
  // scan_en opens every gate in shift
  logic [3:0] control_clk;

  for (genvar k = 0; k < 4; k++) begin : g_control_gate
    ctu_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_reset || (top_write && index == 6'd1 + 6'(k))),
      .scan_en   (scan_en),
      .gated_clk (control_clk[k])
    );
  end

  always_ff @(posedge control_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      sector_enable <= 4'hF;
    end else begin
      sector_enable <= request_data[3:0];
    end
  end

  always_ff @(posedge control_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      stall_timeout <= 16'h0400;
    end else begin
      stall_timeout <= request_data[15:0];
    end
  end

  always_ff @(posedge control_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      age_tick_period <= 16'hFFFF;
    end else begin
      age_tick_period <= request_data[15:0];
    end
  end

  always_ff @(posedge control_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      window_width <= 8'h64;
    end else begin
      window_width <= request_data[7:0];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_subarray
    logic mask_clk;
    logic threshold_clk;

    ctu_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (in_reset || (top_write && index == 6'd16 + 6'(j))),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    ctu_clock_gate u_threshold_gate (
      .clk       (clk),
      .enable    (in_reset || (top_write && index == 6'd24 + 6'(j))),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    // Registers of their own in each block, since the arrays' words have
    // different clocks
    logic [31:0] mask_word;
    logic [5:0]  threshold_word;

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_word <= '0;
      end else begin
        mask_word <= request_data;
      end
    end

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold_word <= '0;
      end else begin
        threshold_word <= request_data[5:0];
      end
    end

    assign sub_mask[j] = mask_word;
    assign sub_threshold[j] = threshold_word;
  end

  // Counters and status. Each counter's gate opens on its clearing write or
  // its increment, the only cycles in which it can change.
  logic [15:0]      veto_count;
  logic [3:0][15:0] sector_late;
  logic             veto_clear;
  logic             veto_clk;

  assign veto_clear = top_write && index == 6'd7;

  ctu_clock_gate u_veto_gate (
    .clk       (clk),
    .enable    (in_reset || veto_clear || veto),
    .scan_en   (scan_en),
    .gated_clk (veto_clk)
  );

  always_ff @(posedge veto_clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_count <= '0;
    end else if (veto_clear) begin
      veto_count <= '0;
    end else if (veto_count != 16'hFFFF) begin
      veto_count <= veto_count + 16'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_sector
    logic [16:0] late_sum;
    logic        late_clear;
    logic        late_clk;

    assign late_sum = {1'b0, sector_late[k]} + {15'd0, late_increment[k]};
    assign late_clear = top_write && index == 6'd8 + 6'(k);

    ctu_clock_gate u_late_gate (
      .clk       (clk),
      .enable    (in_reset || late_clear || late_increment[k] != 2'd0),
      .scan_en   (scan_en),
      .gated_clk (late_clk)
    );

    logic [15:0] late_word;

    always_ff @(posedge late_clk or negedge rst_n) begin
      if (!rst_n) begin
        late_word <= '0;
      end else if (late_clear) begin
        late_word <= '0;
      end else if (late_sum[16]) begin
        late_word <= 16'hFFFF;
      end else begin
        late_word <= late_sum[15:0];
      end
    end

    assign sector_late[k] = late_word;

    // Hardware set wins over a write of 1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        status[k] <= 1'b0;
      end else if (late_increment[k] != 2'd0) begin
        status[k] <= 1'b1;
      end else if (top_write && index == 6'd5 && request_data[k]) begin
        status[k] <= 1'b0;
      end
    end
  end

  // Top register read
  logic [31:0] top_read;

  always_comb begin
    top_read = '0;
    case (index)
      6'd0: top_read = ID_VALUE;
      6'd1: top_read[3:0] = sector_enable;
      6'd2: top_read[15:0] = stall_timeout;
      6'd3: top_read[15:0] = age_tick_period;
      6'd4: top_read[7:0] = window_width;
      6'd5: top_read[3:0] = status;
      6'd6: top_read[23:0] = event_number;
      6'd7: top_read[15:0] = veto_count;
      6'd8: top_read[15:0] = sector_late[0];
      6'd9: top_read[15:0] = sector_late[1];
      6'd10: top_read[15:0] = sector_late[2];
      6'd11: top_read[15:0] = sector_late[3];
      default: begin
        if (index[5:3] == 3'd2) begin
          top_read = sub_mask[index[2:0]];
        end else if (index[5:3] == 3'd3) begin
          top_read[5:0] = sub_threshold[index[2:0]];
        end
      end
    endcase
  end

  // Ring sequencing
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_SEND,
    RING_RECEIVE
  } ring_state_t;

  ring_state_t ring_state;
  logic [2:0]  send_index;
  logic [2:0]  receive_index;
  logic        ring_in_valid_reg;
  logic [7:0]  ring_in_data_reg;
  logic        returned_done;

  // The packet is sent straight from the request fields, which the bridge
  // holds from request_valid until the response. A read sends zero data.
  logic [7:0] send_byte;

  always_comb begin
    case (send_index)
      3'd1: send_byte = {request_address[7:2], 2'b00};
      3'd2: send_byte = request_write ? request_data[7:0] : 8'd0;
      3'd3: send_byte = request_write ? request_data[15:8] : 8'd0;
      3'd4: send_byte = request_write ? request_data[23:16] : 8'd0;
      default: send_byte = request_write ? request_data[31:24] : 8'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_in_valid_reg <= 1'b0;
      ring_in_data_reg <= '0;
    end else begin
      ring_in_valid_reg <= ring_in_valid;
      ring_in_data_reg <= ring_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state <= RING_IDLE;
      send_index <= '0;
      receive_index <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      returned_done <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      response_valid <= 1'b0;

      case (ring_state)
        RING_IDLE: begin
          if (sector_access) begin
            ring_state <= RING_SEND;
            send_index <= 3'd1;
            ring_out_valid <= 1'b1;
            ring_out_data <= {1'b0, request_write, 4'b0000, 2'(space - 4'd1)};
          end else if (request_valid) begin
            response_valid <= 1'b1;
            response_error <= 1'b0;
            response_data <= top_access ? top_read : 32'd0;
          end
        end

        RING_SEND: begin
          ring_out_valid <= 1'b1;
          send_index <= send_index + 3'd1;
          ring_out_data <= send_byte;
          if (send_index == 3'd5) begin
            ring_state <= RING_RECEIVE;
            receive_index <= '0;
          end
        end

        RING_RECEIVE: begin
          if (ring_in_valid_reg) begin
            receive_index <= receive_index + 3'd1;
            case (receive_index)
              3'd0: returned_done <= ring_in_data_reg[7];
              3'd1: ;
              3'd2: response_data[7:0] <= ring_in_data_reg;
              3'd3: response_data[15:8] <= ring_in_data_reg;
              3'd4: response_data[23:16] <= ring_in_data_reg;
              default: response_data[31:24] <= ring_in_data_reg;
            endcase
            if (receive_index == 3'd5) begin
              ring_state <= RING_IDLE;
              response_valid <= 1'b1;
              response_error <= !returned_done;
            end
          end
        end

        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

endmodule
