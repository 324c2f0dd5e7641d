// Register ring node of the sector, with the sector's registers and counters.
// Ring bytes pass through one register. A packet not yet done with hop count
// 0 is ours: we set its done bit and either capture its data for a write or
// replace its data bytes with the addressed register. Other packets not done
// leave with the hop count decremented. The age tick prescaler runs here too.
// Registers that hold their value in most cycles (the control registers and
// delays, the counters, the status, the write capture, the read word and the
// age tick count) are clocked through clock gates, each opened only in a cycle
// that can change the register; scan_en opens every gate in shift.
module ctu_ring_node (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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

  // A gate that the reset holds open lets the registers behind it see the
  // reset in simulation too, where a reset that is low from the start gives
  // no edge; the first edge after the reset then finds the gate shut again.
  logic in_reset;

  assign in_reset = !rst_n;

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

  logic read_hold_clk;

  ctu_clock_gate u_read_hold_gate (
    .clk       (clk),
    .enable    (in_reset || (ring_in_valid && in_index == 3'd2)),
    .scan_en   (scan_en),
    .gated_clk (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else begin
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

  logic capture_clk;

  ctu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (in_reset || (ring_out_valid && out_index >= 3'd1 && out_index <= 3'd4)),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_data <= '0;
    end else begin
      // The gate opens only at positions 1 to 4
      case (out_index)
        3'd1:    write_index <= ring_out_data[7:2];
        3'd2:    write_data[7:0] <= ring_out_data;
        3'd3:    write_data[15:8] <= ring_out_data;
        default: write_data[23:16] <= ring_out_data;
      endcase
    end
  end

  assign write_strobe = ring_out_valid && (out_index == 3'd5) && ours && writing;

  // Control registers, each behind a gate that opens on a write to it
  logic [15:0] age_period;
  logic [3:0]  control_clk;
  logic [7:0]  delay_clk;

  for (genvar k = 0; k < 4; k++) begin : g_control_gate
    ctu_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_reset || (write_strobe && write_index == 6'(k))),
      .scan_en   (scan_en),
      .gated_clk (control_clk[k])
    );
  end

  always_ff @(posedge control_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= 8'hFF;
    end else begin
      link_enable <= write_data[7:0];
    end
  end

  always_ff @(posedge control_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      stall_timeout <= 16'h0400;
    end else begin
      stall_timeout <= write_data[15:0];
    end
  end

  always_ff @(posedge control_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      tag_timeout <= 16'h0400;
    end else begin
      tag_timeout <= write_data[15:0];
    end
  end

  always_ff @(posedge control_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      age_period <= 16'hFFFF;
    end else begin
      age_period <= write_data[15:0];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_delay
    ctu_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_reset || (write_strobe && write_index == 6'(8 + i))),
      .scan_en   (scan_en),
      .gated_clk (delay_clk[i])
    );

    // A register of its own in each block, since the array's words have
    // different clocks
    logic [15:0] delay_word;

    always_ff @(posedge delay_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        delay_word <= '0;
      end else begin
        delay_word <= write_data[15:0];
      end
    end

    assign point_delay[i] = delay_word;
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

  // The status changes only where a bit is set or a write clears bits
  logic status_clk;

  ctu_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (in_reset || ((status_set != 24'd0) || (write_strobe && write_index == 6'd4))),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Counters, a write clears and wins over the increment. Each counter's gate
  // opens on its clearing write or its increment, the only cycles in which it
  // can change.
  logic [7:0][15:0] late_count;
  logic [7:0][15:0] tag_drops;
  logic [7:0][15:0] type_errors;

  for (genvar i = 0; i < 8; i++) begin : g_count
    logic [16:0] late_sum;
    logic        late_clear;
    logic        drop_clear;
    logic        error_clear;
    logic        late_clk;
    logic        drop_clk;
    logic        error_clk;

    assign late_sum = {1'b0, late_count[i]} + {15'd0, late_increment[i]};
    assign late_clear = write_strobe && write_index == 6'(16 + i);
    assign drop_clear = write_strobe && write_index == 6'(24 + i);
    assign error_clear = write_strobe && write_index == 6'(32 + i);

    ctu_clock_gate u_late_gate (
      .clk       (clk),
      .enable    (in_reset || late_clear || late_increment[i] != 2'd0),
      .scan_en   (scan_en),
      .gated_clk (late_clk)
    );

    ctu_clock_gate u_drop_gate (
      .clk       (clk),
      .enable    (in_reset || drop_clear || tag_drop[i]),
      .scan_en   (scan_en),
      .gated_clk (drop_clk)
    );

    ctu_clock_gate u_error_gate (
      .clk       (clk),
      .enable    (in_reset || error_clear || type_error[i]),
      .scan_en   (scan_en),
      .gated_clk (error_clk)
    );

    logic [15:0] late_word;
    logic [15:0] drop_word;
    logic [15:0] error_word;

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

    always_ff @(posedge drop_clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_word <= '0;
      end else if (drop_clear) begin
        drop_word <= '0;
      end else if (drop_word != 16'hFFFF) begin
        drop_word <= drop_word + 16'd1;
      end
    end

    always_ff @(posedge error_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_word <= '0;
      end else if (error_clear) begin
        error_word <= '0;
      end else if (error_word != 16'hFFFF) begin
        error_word <= error_word + 16'd1;
      end
    end

    assign late_count[i] = late_word;
    assign tag_drops[i] = drop_word;
    assign type_errors[i] = error_word;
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
      age_tick <= 1'b0;
    end else begin
      prescale <= prescale + 4'd1;
      age_tick <= prescale_end && (tick_count >= age_period);
    end
  end

  // The tick count moves once in 16 cycles, at the prescaler's end
  logic tick_clk;

  ctu_clock_gate u_tick_gate (
    .clk       (clk),
    .enable    (in_reset || prescale_end),
    .scan_en   (scan_en),
    .gated_clk (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= (tick_count >= age_period) ? 16'd0 : tick_count + 16'd1;
    end
  end

endmodule
