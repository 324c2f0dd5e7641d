// Register ring node of the sector, with the sector's registers and counters.
// Ring bytes pass through one register. A packet not yet done with hop count
// 0 is ours: we set its done bit and either capture its data for a write or
// replace its data bytes with the addressed register. Other packets not done
// leave with the hop count decremented. The age tick prescaler runs here too.
module ctu_ring_node (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic [7:0]       ring_out_data,
  output logic [7:0]       link_enable,
  output logic [15:0]      stall_timeout,
  output logic [15:0]      tag_timeout,
  output logic [7:0][15:0] point_delay,
  output logic             age_tick,
  input  logic [7:0][1:0]  late_increment,
  input  logic [7:0]       type_error,
  input  logic [7:0]       tag_drop
);

  // Packet position of the byte at ring_in
  logic [2:0] in_index;
  logic [2:0] out_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index <= '0;
    end else if (!ring_in_valid || in_index == 3'd5) begin
      in_index <= '0;
    end else begin
      in_index <= in_index + 3'd1;
    end
  end

  // Command decode
  logic command_done;
  logic command_ours;
  logic ours;
  logic writing;

  assign command_done = ring_in_data[7];
  assign command_ours = !command_done && (ring_in_data[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ours <= 1'b0;
      writing <= 1'b0;
    end else if (ring_in_valid && in_index == 3'd0) begin
      ours <= command_ours;
      writing <= ring_in_data[6];
    end
  end

  // Read data for the packet
  logic [31:0] read_word;
  logic [31:8] read_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else if (ring_in_valid && in_index == 3'd2) begin
      read_hold <= read_word[31:8];
    end
  end

  // Outgoing byte
  // The command and read bytes are changed on their way into the one ring
  // register, because the node must take exactly one cycle.
  logic [7:0] next_byte;

  always_comb begin
    next_byte = ring_in_data;
    if (in_index == 3'd0) begin
      if (command_ours) begin
        next_byte[7] = 1'b1;
      end else if (!command_done) begin
        next_byte[1:0] = ring_in_data[1:0] - 2'd1;
      end
    end else if (ours && !writing) begin
      case (in_index)
        3'd2:    next_byte = read_word[7:0];
        3'd3:    next_byte = read_hold[15:8];
        3'd4:    next_byte = read_hold[23:16];
        3'd5:    next_byte = read_hold[31:24];
        default: next_byte = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      out_index <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= next_byte;
      out_index <= in_index;
    end
  end

  // Write capture from the ring register
  // No sector register uses data bits [31:24], so the last byte is not kept.
  logic [5:0]  write_index;
  logic [23:0] write_data;
  logic        write_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_data <= '0;
    end else if (ring_out_valid) begin
      case (out_index)
        3'd1:    write_index <= ring_out_data[7:2];
        3'd2:    write_data[7:0] <= ring_out_data;
        3'd3:    write_data[15:8] <= ring_out_data;
        3'd4:    write_data[23:16] <= ring_out_data;
        default: ;
      endcase
    end
  end

  assign write_strobe = ring_out_valid && (out_index == 3'd5) && ours && writing;

  // Control registers
  logic [15:0] age_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= 8'hFF;
      stall_timeout <= 16'h0400;
      tag_timeout <= 16'h0400;
      age_period <= 16'hFFFF;
    end else if (write_strobe) begin
      case (write_index)
        6'd0:    link_enable <= write_data[7:0];
        6'd1:    stall_timeout <= write_data[15:0];
        6'd2:    tag_timeout <= write_data[15:0];
        6'd3:    age_period <= write_data[15:0];
        default: ;
      endcase
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        point_delay[i] <= '0;
      end else if (write_strobe && write_index == 6'(8 + i)) begin
        point_delay[i] <= write_data[15:0];
      end
    end
  end

  // Status, hardware set wins over a write of 1
  logic [23:0] status;
  logic [23:0] status_set;
  logic [23:0] status_clear;

  for (genvar i = 0; i < 8; i++) begin : g_late_seen
    assign status_set[i] = late_increment[i] != 2'd0;
  end

  assign status_set[15:8] = type_error;
  assign status_set[23:16] = tag_drop;
  assign status_clear = (write_strobe && write_index == 6'd4) ? write_data[23:0] : 24'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Counters, a write clears and wins over the increment
  logic [7:0][15:0] late_count;
  logic [7:0][15:0] tag_drops;
  logic [7:0][15:0] type_errors;

  for (genvar i = 0; i < 8; i++) begin : g_count
    logic [16:0] late_sum;

    assign late_sum = {1'b0, late_count[i]} + {15'd0, late_increment[i]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_count[i] <= '0;
      end else if (write_strobe && write_index == 6'(16 + i)) begin
        late_count[i] <= '0;
      end else if (late_sum[16]) begin
        late_count[i] <= 16'hFFFF;
      end else begin
        late_count[i] <= late_sum[15:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_drops[i] <= '0;
      end else if (write_strobe && write_index == 6'(24 + i)) begin
        tag_drops[i] <= '0;
      end else if (tag_drop[i] && tag_drops[i] != 16'hFFFF) begin
        tag_drops[i] <= tag_drops[i] + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        type_errors[i] <= '0;
      end else if (write_strobe && write_index == 6'(32 + i)) begin
        type_errors[i] <= '0;
      end else if (type_error[i] && type_errors[i] != 16'hFFFF) begin
        type_errors[i] <= type_errors[i] + 16'd1;
      end
    end
  end

  // Register read, addressed by the byte in the ring register
  logic [5:0] read_index;

  assign read_index = ring_out_data[7:2];

  always_comb begin
    read_word = '0;
    case (read_index) inside
      6'd0:        read_word[7:0] = link_enable;
      6'd1:        read_word[15:0] = stall_timeout;
      6'd2:        read_word[15:0] = tag_timeout;
      6'd3:        read_word[15:0] = age_period;
      6'd4:        read_word[23:0] = status;
      [6'd8:6'd15]:  read_word[15:0] = point_delay[read_index[2:0]];
      [6'd16:6'd23]: read_word[15:0] = late_count[read_index[2:0]];
      [6'd24:6'd31]: read_word[15:0] = tag_drops[read_index[2:0]];
      [6'd32:6'd39]: read_word[15:0] = type_errors[read_index[2:0]];
      default:     read_word = '0;
    endcase
  end

  // Age tick every 16 x (AGE_TICK + 1) cycles
  logic [3:0]  prescale;
  logic [15:0] tick_count;
  logic        prescale_end;

  assign prescale_end = prescale == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      tick_count <= '0;
      age_tick <= 1'b0;
    end else begin
      prescale <= prescale + 4'd1;
      age_tick <= prescale_end && (tick_count >= age_period);
      if (prescale_end) begin
        tick_count <= (tick_count >= age_period) ? 16'd0 : tick_count + 16'd1;
      end
    end
  end

endmodule
