// Gated registers of release 1.5 at writes, resets, scan, counter limits and the SRAM read port

// Every clock gate, bound into ctu_clock_gate: the gated clock rises exactly at the clock edges
// whose low phase ended with the enable or scan_en high, and at no other time.
module ctu_power_review_gate_probe (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic  expected;
  time   edge_time;

  always @(posedge clk) begin
    expected = enable | scan_en;
    edge_time = $time;
    if (ctu_power_review_tb.shifting === 1'b1 && scan_en !== 1'b1) begin
      $display("POWER FAIL %m: scan_en low at the gate while the bench shifts");
    end
    #0.2;
    if ((expected === 1'b1 || expected === 1'b0) && gated_clk !== expected) begin
      $display("POWER FAIL %m: gated clock %b at the edge of %t, enable %b scan_en %b", gated_clk, edge_time,
               enable, scan_en);
    end
  end

  always @(posedge gated_clk) begin
    if (clk !== 1'b1 || $time != edge_time) begin
      $display("POWER FAIL %m: gated clock rose at %t away from a clock edge", $time);
    end
  end

endmodule

bind ctu_clock_gate ctu_power_review_gate_probe u_review_probe (
  .clk       (clk),
  .enable    (enable),
  .scan_en   (scan_en),
  .gated_clk (gated_clk)
);


// Sector ring node against a register model written from the register map
module ctu_power_review_ring_node (
  input  logic run,
  output logic done,
  output int   errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             ring_in_valid = 1'b0;
  logic [7:0]       ring_in_data = '0;
  logic             ring_out_valid;
  logic [7:0]       ring_out_data;
  logic [7:0]       link_enable;
  logic [15:0]      stall_timeout;
  logic [15:0]      tag_timeout;
  logic [7:0][15:0] point_delay;
  logic             age_tick;
  logic [7:0][1:0]  late_increment = '0;
  logic [7:0]       type_error = '0;
  logic [7:0]       tag_drop = '0;

  always #6.6665 clk = run ? !clk : 1'b0;

  ctu_ring_node dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .link_enable    (link_enable),
    .stall_timeout  (stall_timeout),
    .tag_timeout    (tag_timeout),
    .point_delay    (point_delay),
    .age_tick       (age_tick),
    .late_increment (late_increment),
    .type_error     (type_error),
    .tag_drop       (tag_drop)
  );

  // Register model
  logic [7:0]  m_link_enable;
  logic [15:0] m_stall;
  logic [15:0] m_tag;
  logic [15:0] m_age;
  logic [23:0] m_status;
  logic [15:0] m_delay [8];
  logic [15:0] m_late [8];
  logic [15:0] m_drops [8];
  logic [15:0] m_errors [8];
  logic        model_valid = 1'b0;
  int          edge_count = 0;
  int          write_edge = -1;
  logic [5:0]  write_index;
  logic [23:0] write_value;
  int          read_edge = -1;
  logic [5:0]  read_index;
  logic [31:0] read_value;
  int          writes_landed = 0;

  task automatic model_reset();
    m_link_enable = 8'hFF;
    m_stall = 16'h0400;
    m_tag = 16'h0400;
    m_age = 16'hFFFF;
    m_status = '0;
    for (int i = 0; i < 8; i++) begin
      m_delay[i] = '0;
      m_late[i] = '0;
      m_drops[i] = '0;
      m_errors[i] = '0;
    end
    write_edge = -1;
    read_edge = -1;
  endtask

  function automatic logic [31:0] model_read(input logic [5:0] index);
    model_read = '0;
    if (index == 6'd0) model_read[7:0] = m_link_enable;
    else if (index == 6'd1) model_read[15:0] = m_stall;
    else if (index == 6'd2) model_read[15:0] = m_tag;
    else if (index == 6'd3) model_read[15:0] = m_age;
    else if (index == 6'd4) model_read[23:0] = m_status;
    else if (index >= 6'd8 && index <= 6'd15) model_read[15:0] = m_delay[index[2:0]];
    else if (index >= 6'd16 && index <= 6'd23) model_read[15:0] = m_late[index[2:0]];
    else if (index >= 6'd24 && index <= 6'd31) model_read[15:0] = m_drops[index[2:0]];
    else if (index >= 6'd32 && index <= 6'd39) model_read[15:0] = m_errors[index[2:0]];
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] count, input int increment);
    int sum;
    sum = int'(count) + increment;
    saturate = (sum > 65535) ? 16'hFFFF : 16'(sum);
  endfunction

  always @(negedge rst_n) model_reset();

  // Counters change at the edge that samples their event, a write one edge after its last byte
  always @(posedge clk) begin
    logic        write_now;
    logic [23:0] status_set;
    logic [23:0] status_clear;

    edge_count = edge_count + 1;
    if (!rst_n) begin
      model_reset();
    end else begin
      write_now = (write_edge == edge_count);
      for (int i = 0; i < 8; i++) begin
        status_set[i] = late_increment[i] != 2'd0;
        status_set[8 + i] = type_error[i];
        status_set[16 + i] = tag_drop[i];
      end
      status_clear = (write_now && write_index == 6'd4) ? write_value : 24'd0;
      m_status = (m_status & ~status_clear) | status_set;
      for (int i = 0; i < 8; i++) begin
        if (write_now && write_index == 6'(16 + i)) m_late[i] = '0;
        else m_late[i] = saturate(m_late[i], int'(late_increment[i]));
        if (write_now && write_index == 6'(24 + i)) m_drops[i] = '0;
        else m_drops[i] = saturate(m_drops[i], int'(tag_drop[i]));
        if (write_now && write_index == 6'(32 + i)) m_errors[i] = '0;
        else m_errors[i] = saturate(m_errors[i], int'(type_error[i]));
        if (write_now && write_index == 6'(8 + i)) m_delay[i] = write_value[15:0];
      end
      if (write_now) begin
        writes_landed = writes_landed + 1;
        case (write_index)
          6'd0: m_link_enable = write_value[7:0];
          6'd1: m_stall = write_value[15:0];
          6'd2: m_tag = write_value[15:0];
          6'd3: m_age = write_value[15:0];
          default: ;
        endcase
      end
      if (read_edge == edge_count) begin
        read_value = model_read(read_index);
      end
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("POWER FAIL ring node at %t: %s", $time, text);
  endtask

  // Ports and counters against the model in every cycle
  always @(negedge clk) begin
    if (run && model_valid && rst_n) begin
      if (link_enable !== m_link_enable) fail($sformatf("LINK_ENABLE %h, model %h", link_enable, m_link_enable));
      if (stall_timeout !== m_stall) fail($sformatf("STALL_TIMEOUT %h, model %h", stall_timeout, m_stall));
      if (tag_timeout !== m_tag) fail($sformatf("TAG_TIMEOUT %h, model %h", tag_timeout, m_tag));
      if (dut.age_period !== m_age) fail($sformatf("AGE_TICK %h, model %h", dut.age_period, m_age));
      if (dut.status !== m_status) fail($sformatf("STATUS %h, model %h", dut.status, m_status));
      for (int i = 0; i < 8; i++) begin
        if (point_delay[i] !== m_delay[i]) fail($sformatf("POINT_DELAY[%0d] %h, model %h", i, point_delay[i], m_delay[i]));
        if (dut.late_count[i] !== m_late[i]) fail($sformatf("LATE_COUNT[%0d] %h, model %h", i, dut.late_count[i], m_late[i]));
        if (dut.tag_drops[i] !== m_drops[i]) fail($sformatf("TAG_DROPS[%0d] %h, model %h", i, dut.tag_drops[i], m_drops[i]));
        if (dut.type_errors[i] !== m_errors[i]) fail($sformatf("TYPE_ERRORS[%0d] %h, model %h", i, dut.type_errors[i], m_errors[i]));
      end
    end
  end

  // Age tick every 16 x (AGE_TICK + 1) cycles, judged on intervals without a write to AGE_TICK
  int last_tick = -1;
  int age_write_edge = -1;
  int ticks_judged = 0;

  always @(negedge clk) begin
    if (!rst_n || !model_valid) begin
      last_tick = -1;
    end else if (age_tick) begin
      if (last_tick >= 0 && age_write_edge < last_tick) begin
        ticks_judged = ticks_judged + 1;
        if (edge_count - last_tick != 16 * (int'(m_age) + 1)) begin
          fail($sformatf("age tick after %0d cycles, AGE_TICK %0d", edge_count - last_tick, m_age));
        end
      end
      last_tick = edge_count;
    end
  end

  // Output packet check: command and address as the ring rules say, read data from the model
  logic [7:0] expected_out [$];

  always @(negedge clk) begin
    if (ring_out_valid && rst_n && expected_out.size() > 0) begin
      if (ring_out_data !== expected_out[0]) begin
        fail($sformatf("ring byte %h, expected %h", ring_out_data, expected_out[0]));
      end
      void'(expected_out.pop_front());
    end
  end

  // One packet, a byte a cycle from the next falling edge, then a gap
  task automatic send(input logic write, input logic done_mark, input logic [1:0] hop, input logic [5:0] index,
                      input logic [31:0] data, input int gap);
    logic [7:0] bytes [6];
    logic       ours;

    bytes[0] = {done_mark, write, 4'b0000, hop};
    bytes[1] = {index, 2'b00};
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    ours = !done_mark && hop == 2'd0;
    for (int b = 0; b < 6; b++) begin
      @(negedge clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b];
      if (b == 0) begin
        if (ours) expected_out.push_back({1'b1, bytes[0][6:0]});
        else if (!done_mark) expected_out.push_back({bytes[0][7:2], hop - 2'd1});
        else expected_out.push_back(bytes[0]);
      end else if (b == 1) begin
        expected_out.push_back(bytes[1]);
        if (ours && !write) begin
          read_edge = edge_count + 1;
          read_index = index;
        end
      end else if (ours && !write) begin
        // The model took the read value at the edge that sampled the address byte
        expected_out.push_back(read_value[8 * (b - 2) +: 8]);
      end else begin
        expected_out.push_back(bytes[b]);
      end
      if (b == 5 && ours && write) begin
        write_edge = edge_count + 2;
        write_index = index;
        write_value = data[23:0];
        if (index == 6'd3) age_write_edge = edge_count + 2;
      end
    end
    for (int g = 0; g < gap; g++) begin
      @(negedge clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  // Reads every register and checks it against the model
  task automatic read_all();
    for (int index = 0; index < 64; index++) begin
      send(1'b0, 1'b0, 2'd0, 6'(index), $urandom, 0);
    end
    repeat (2) @(negedge clk);
    ring_in_valid = 1'b0;
  endtask

  logic inputs_random = 1'b0;
  int   input_odds = 8;

  always @(negedge clk) begin
    if (inputs_random) begin
      for (int i = 0; i < 8; i++) begin
        late_increment[i] = ($urandom % input_odds == 0) ? 2'($urandom) : 2'd0;
        type_error[i] = ($urandom % input_odds == 0);
        tag_drop[i] = ($urandom % input_odds == 0);
      end
    end
  end

  task automatic hold_inputs(input logic [1:0] late, input logic error, input logic drop);
    inputs_random = 1'b0;
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      late_increment[i] = late;
      type_error[i] = error;
      tag_drop[i] = drop;
    end
  endtask

  // A write packet whose landing edge meets a chosen input pattern
  task automatic write_with_inputs(input logic [5:0] index, input logic [31:0] data, input logic [1:0] late,
                                   input logic error, input logic drop);
    send(1'b1, 1'b0, 2'd0, index, data, 0);
    @(negedge clk);
    ring_in_valid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      late_increment[i] = late;
      type_error[i] = error;
      tag_drop[i] = drop;
    end
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      late_increment[i] = '0;
      type_error[i] = 1'b0;
      tag_drop[i] = 1'b0;
    end
  endtask

  initial begin
    errors = 0;
    done = 1'b0;
    wait (run);
    model_reset();
    model_valid = 1'b1;

    // Reset low from time 0, released 1 ns after an edge as the top releases it
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Every register in the first cycle after the reset
    read_all();

    // Writes to every gated register on idle inputs, and their read-back
    for (int index = 0; index < 64; index++) begin
      send(1'b1, 1'b0, 2'd0, 6'(index), $urandom, $urandom % 3);
    end
    read_all();

    // Mid traffic: random packets of every kind, every counter and status bit moving
    inputs_random = 1'b1;
    for (int n = 0; n < 1500; n++) begin
      logic [1:0] hop;
      logic       done_mark;
      logic [5:0] index;
      hop = ($urandom % 3 == 0) ? 2'($urandom) : 2'd0;
      done_mark = ($urandom % 8 == 0);
      index = ($urandom % 4 == 0) ? 6'($urandom) : 6'($urandom % 40);
      send($urandom % 2, done_mark, hop, index, (index == 6'd3) ? ($urandom % 4) : $urandom, $urandom % 4);
    end
    read_all();

    // Counters up to saturation, then held there
    hold_inputs(2'd3, 1'b1, 1'b1);
    repeat (65540) @(negedge clk);
    read_all();

    // A clearing write in the cycle of an increment wins, for every counter
    for (int index = 16; index < 40; index++) begin
      write_with_inputs(6'(index), $urandom, 2'd1, 1'b1, 1'b1);
    end
    hold_inputs(2'd3, 1'b1, 1'b1);
    repeat (30) @(negedge clk);
    read_all();

    // Status set and clear in one cycle: the set wins, the other bits clear
    hold_inputs(2'd0, 1'b0, 1'b0);
    write_with_inputs(6'd4, 32'h00FF_FFFF, 2'd2, 1'b0, 1'b1);
    read_all();
    write_with_inputs(6'd4, 32'h00FF_FFFF, 2'd0, 1'b1, 1'b0);
    read_all();
    write_with_inputs(6'd4, 32'h00FF_FFFF, 2'd0, 1'b0, 1'b0);
    read_all();

    // Reset in mid traffic, in the cycle in which a write lands, and every register right after it
    inputs_random = 1'b1;
    repeat (200) @(negedge clk);
    send(1'b1, 1'b0, 2'd0, 6'd9, 32'h0000_BEEF, 0);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    inputs_random = 1'b0;
    hold_inputs(2'd0, 1'b0, 1'b0);
    ring_in_valid = 1'b0;
    expected_out.delete();
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    read_all();

    // Shift opens every gate, then a reset brings the registers back to known values
    model_valid = 1'b0;
    repeat (3) @(negedge clk);
    scan_en = 1'b1;
    repeat (40) @(negedge clk);
    scan_en = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge clk);
    model_valid = 1'b1;
    read_all();

    if (ticks_judged < 20) fail($sformatf("only %0d age tick intervals judged", ticks_judged));
    $display("POWER ring node: %0d writes landed, %0d age tick intervals, %0d errors", writes_landed, ticks_judged,
             errors);
    done = 1'b1;
  end

endmodule


// Top register block of the ring master against its model, driven as the APB bridge drives it
module ctu_power_review_ring_master (
  input  logic run,
  output logic done,
  output int   errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h4354_5531;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             request_valid = 1'b0;
  logic             request_write = 1'b0;
  logic [11:2]      request_address = '0;
  logic [31:0]      request_data = '0;
  logic             response_valid;
  logic             response_error;
  logic [31:0]      response_data;
  logic             ring_out_valid;
  logic [7:0]       ring_out_data;
  logic [3:0]       sector_enable;
  logic [15:0]      stall_timeout;
  logic [15:0]      age_tick_period;
  logic [7:0]       window_width;
  logic [7:0][31:0] sub_mask;
  logic [7:0][5:0]  sub_threshold;
  logic [23:0]      event_number = '0;
  logic             veto = 1'b0;
  logic [3:0][1:0]  late_increment = '0;

  always #6.6665 clk = run ? !clk : 1'b0;

  ctu_ring_master dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .sector_enable   (sector_enable),
    .stall_timeout   (stall_timeout),
    .age_tick_period (age_tick_period),
    .window_width    (window_width),
    .sub_mask        (sub_mask),
    .sub_threshold   (sub_threshold),
    .event_number    (event_number),
    .veto            (veto),
    .late_increment  (late_increment)
  );

  // Register model
  logic [3:0]  m_sector_enable;
  logic [15:0] m_stall;
  logic [15:0] m_age;
  logic [7:0]  m_width;
  logic [3:0]  m_status;
  logic [15:0] m_veto;
  logic [15:0] m_late [4];
  logic [31:0] m_mask [8];
  logic [5:0]  m_threshold [8];
  logic        model_valid = 1'b0;
  logic [31:0] expected_response;
  logic        response_due = 1'b0;
  int          writes_landed = 0;

  task automatic model_reset();
    m_sector_enable = 4'hF;
    m_stall = 16'h0400;
    m_age = 16'hFFFF;
    m_width = 8'h64;
    m_status = '0;
    m_veto = '0;
    for (int k = 0; k < 4; k++) m_late[k] = '0;
    for (int j = 0; j < 8; j++) begin
      m_mask[j] = '0;
      m_threshold[j] = '0;
    end
  endtask

  function automatic logic [31:0] model_read(input logic [5:0] index);
    model_read = '0;
    case (index)
      6'd0: model_read = ID_VALUE;
      6'd1: model_read[3:0] = m_sector_enable;
      6'd2: model_read[15:0] = m_stall;
      6'd3: model_read[15:0] = m_age;
      6'd4: model_read[7:0] = m_width;
      6'd5: model_read[3:0] = m_status;
      6'd6: model_read[23:0] = event_number;
      6'd7: model_read[15:0] = m_veto;
      6'd8, 6'd9, 6'd10, 6'd11: model_read[15:0] = m_late[index[1:0]];
      default: begin
        if (index >= 6'd16 && index <= 6'd23) model_read = m_mask[index[2:0]];
        else if (index >= 6'd24 && index <= 6'd31) model_read[5:0] = m_threshold[index[2:0]];
      end
    endcase
  endfunction

  always @(negedge rst_n) model_reset();

  // A top access is answered at the edge that samples its request, which is also the edge of a write
  always @(posedge clk) begin
    logic       top_write;
    logic [5:0] index;
    int         sum;

    if (!rst_n) begin
      model_reset();
    end else begin
      index = request_address[7:2];
      top_write = request_valid && request_write && request_address[11:8] == 4'd0;
      if (request_valid) begin
        expected_response = (request_address[11:8] == 4'd0) ? model_read(index) : 32'd0;
        response_due = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (late_increment[k] != 2'd0) m_status[k] = 1'b1;
        else if (top_write && index == 6'd5 && request_data[k]) m_status[k] = 1'b0;
        if (top_write && index == 6'(8 + k)) m_late[k] = '0;
        else begin
          sum = int'(m_late[k]) + int'(late_increment[k]);
          m_late[k] = (sum > 65535) ? 16'hFFFF : 16'(sum);
        end
      end
      if (top_write && index == 6'd7) m_veto = '0;
      else if (veto && m_veto != 16'hFFFF) m_veto = m_veto + 16'd1;
      if (top_write) begin
        writes_landed = writes_landed + 1;
        case (index)
          6'd1: m_sector_enable = request_data[3:0];
          6'd2: m_stall = request_data[15:0];
          6'd3: m_age = request_data[15:0];
          6'd4: m_width = request_data[7:0];
          default: begin
            if (index >= 6'd16 && index <= 6'd23) m_mask[index[2:0]] = request_data;
            else if (index >= 6'd24 && index <= 6'd31) m_threshold[index[2:0]] = request_data[5:0];
          end
        endcase
      end
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("POWER FAIL ring master at %t: %s", $time, text);
  endtask

  always @(negedge clk) begin
    if (run && model_valid && rst_n) begin
      if (sector_enable !== m_sector_enable) fail($sformatf("SECTOR_ENABLE %h, model %h", sector_enable, m_sector_enable));
      if (stall_timeout !== m_stall) fail($sformatf("STALL_TIMEOUT %h, model %h", stall_timeout, m_stall));
      if (age_tick_period !== m_age) fail($sformatf("AGE_TICK %h, model %h", age_tick_period, m_age));
      if (window_width !== m_width) fail($sformatf("WINDOW_WIDTH %h, model %h", window_width, m_width));
      if (dut.status !== m_status) fail($sformatf("STATUS %h, model %h", dut.status, m_status));
      if (dut.veto_count !== m_veto) fail($sformatf("VETO_COUNT %h, model %h", dut.veto_count, m_veto));
      for (int k = 0; k < 4; k++) begin
        if (dut.sector_late[k] !== m_late[k]) fail($sformatf("SECTOR_LATE[%0d] %h, model %h", k, dut.sector_late[k], m_late[k]));
      end
      for (int j = 0; j < 8; j++) begin
        if (sub_mask[j] !== m_mask[j]) fail($sformatf("SUB_MASK[%0d] %h, model %h", j, sub_mask[j], m_mask[j]));
        if (sub_threshold[j] !== m_threshold[j]) fail($sformatf("SUB_THRESHOLD[%0d] %h, model %h", j, sub_threshold[j], m_threshold[j]));
      end
      if (response_valid) begin
        if (!response_due) fail("response without a request");
        else if (response_error !== 1'b0 || response_data !== expected_response) begin
          fail($sformatf("response %h error %b, model %h", response_data, response_error, expected_response));
        end
        response_due = 1'b0;
      end
    end
  end

  // One access as the bridge makes it: request_valid for a cycle, the fields held until the response
  task automatic access(input logic write, input logic [11:2] address, input logic [31:0] data);
    @(negedge clk);
    request_valid = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    @(negedge clk);
    request_valid = 1'b0;
    #1;
    if (response_due) fail("no response in the cycle after the request");
  endtask

  task automatic read_all();
    for (int index = 0; index < 64; index++) access(1'b0, {4'd0, 6'(index)}, $urandom);
    access(1'b0, {4'd5 + 4'($urandom % 11), 6'($urandom)}, $urandom);
  endtask

  logic inputs_random = 1'b0;

  always @(negedge clk) begin
    if (inputs_random) begin
      veto = ($urandom % 6 == 0);
      for (int k = 0; k < 4; k++) late_increment[k] = ($urandom % 6 == 0) ? 2'($urandom % 3) : 2'd0;
    end
    event_number = 24'($urandom);
  end

  task automatic hold_inputs(input logic veto_level, input logic [1:0] late);
    inputs_random = 1'b0;
    @(negedge clk);
    veto = veto_level;
    for (int k = 0; k < 4; k++) late_increment[k] = late;
  endtask

  initial begin
    errors = 0;
    done = 1'b0;
    wait (run);
    model_reset();
    model_valid = 1'b1;

    // Reset low from time 0, released 1 ns after an edge, and every register right after it
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    read_all();

    // Writes to every register, back to back, and their read-back
    for (int index = 0; index < 64; index++) access(1'b1, {4'd0, 6'(index)}, $urandom);
    read_all();

    // Mid traffic: the counters and status moving under random accesses
    inputs_random = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      logic [5:0] index;
      index = ($urandom % 4 == 0) ? 6'($urandom) : 6'($urandom % 32);
      access($urandom % 2, {($urandom % 8 == 0) ? 4'd5 + 4'($urandom % 11) : 4'd0, index}, $urandom);
      repeat ($urandom % 3) @(negedge clk);
    end
    read_all();

    // Saturation at 0xFFFF, then a clearing write in the cycle of an increment
    hold_inputs(1'b1, 2'd2);
    repeat (65540) @(negedge clk);
    read_all();
    for (int index = 7; index < 12; index++) access(1'b1, {4'd0, 6'(index)}, $urandom);
    read_all();

    // Status set and clear in one cycle
    hold_inputs(1'b0, 2'd0);
    late_increment[1] = 2'd1;
    late_increment[2] = 2'd2;
    access(1'b1, {4'd0, 6'd5}, 32'h0000_000F);
    late_increment = '0;
    read_all();
    access(1'b1, {4'd0, 6'd5}, 32'h0000_000F);
    read_all();

    // Reset in mid traffic, in the cycle of a write, and every register right after it
    inputs_random = 1'b1;
    repeat (100) @(negedge clk);
    @(negedge clk);
    request_valid = 1'b1;
    request_write = 1'b1;
    request_address = {4'd0, 6'd17};
    request_data = 32'hA5A5_5A5A;
    #3;
    rst_n = 1'b0;
    request_valid = 1'b0;
    response_due = 1'b0;
    hold_inputs(1'b0, 2'd0);
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    read_all();

    // Shift, then a reset
    model_valid = 1'b0;
    scan_en = 1'b1;
    repeat (40) @(negedge clk);
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge clk);
    model_valid = 1'b1;
    read_all();

    $display("POWER ring master: %0d writes landed, %0d errors", writes_landed, errors);
    done = 1'b1;
  end

endmodule


// SRAM wrapper of either size with the macro model: read data one cycle after the read, held until the next
module ctu_power_review_sram #(
  parameter int WORDS = 512
) (
  input  logic run,
  output logic done,
  output int   errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BITS = $clog2(WORDS);

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            scan_en = 1'b0;
  logic            write_enable = 1'b0;
  logic [BITS-1:0] write_address = '0;
  logic [31:0]     write_data = '0;
  logic            read_enable = 1'b0;
  logic [BITS-1:0] read_address = '0;
  logic            read_pending;
  logic [31:0]     read_data;

  always #6.6665 clk = run ? !clk : 1'b0;

  if (WORDS == 512) begin : g_store
    ctu_sram_512x32 dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_pending  (read_pending),
      .read_data     (read_data)
    );
  end else begin : g_queue
    ctu_sram_256x32 dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_pending  (read_pending),
      .read_data     (read_data)
    );
  end

  // Memory model: a read sees every write sampled at an earlier edge
  logic [31:0] memory [WORDS];
  logic        written [WORDS];
  logic [31:0] expected_data = '0;
  logic        expected_known = 1'b1;
  logic        pending_model = 1'b0;
  logic [31:0] pending_word;
  logic        pending_known;
  int          reads_checked = 0;

  always @(negedge rst_n) begin
    expected_data = '0;
    expected_known = 1'b1;
    pending_model = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_data = '0;
      expected_known = 1'b1;
      pending_model = 1'b0;
    end else begin
      if (pending_model) begin
        expected_data = pending_word;
        expected_known = pending_known;
      end
      pending_model = read_enable;
      if (read_enable) begin
        pending_word = memory[read_address];
        pending_known = written[read_address] && !(write_enable && write_address == read_address);
      end
      if (write_enable) begin
        memory[write_address] = write_data;
        written[write_address] = 1'b1;
      end
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("POWER FAIL sram %0d at %t: %s", WORDS, $time, text);
  endtask

  always @(negedge clk) begin
    if (run && rst_n) begin
      if (read_pending !== pending_model) fail($sformatf("read_pending %b, model %b", read_pending, pending_model));
      if (expected_known && read_data !== expected_data) begin
        fail($sformatf("read data %h, model %h", read_data, expected_data));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && pending_model && pending_known) reads_checked = reads_checked + 1;
  end

  task automatic cycle(input logic write, input int write_at, input logic read, input int read_at);
    @(negedge clk);
    write_enable = write;
    write_address = BITS'(write_at);
    write_data = $urandom;
    read_enable = read;
    read_address = BITS'(read_at);
  endtask

  task automatic idle(input int cycles);
    for (int n = 0; n < cycles; n++) cycle(1'b0, $urandom, 1'b0, $urandom);
  endtask

  initial begin
    errors = 0;
    done = 1'b0;
    for (int a = 0; a < WORDS; a++) written[a] = 1'b0;
    wait (run);

    // Reset low from time 0: read data 0 right after the reset, before any read
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(3);

    // Fill, then back-to-back reads of every word
    for (int a = 0; a < WORDS; a++) cycle(1'b1, a, 1'b0, 0);
    for (int a = 0; a < WORDS; a++) cycle(1'b0, 0, 1'b1, a);
    idle(5);

    // The word last written, read while no write follows, right away and after a long idle
    cycle(1'b1, 17, 1'b0, 0);
    cycle(1'b0, 0, 1'b1, 17);
    idle(4);
    cycle(1'b1, 33, 1'b0, 0);
    idle(1000);
    cycle(1'b0, 0, 1'b1, 33);
    idle(1000);
    cycle(1'b0, 0, 1'b1, 34);
    cycle(1'b0, 0, 1'b1, 33);
    idle(3);

    // A read in the cycle of a write to another word, and in the cycle after a write to its own word
    for (int n = 0; n < 200; n++) begin
      int a;
      a = $urandom % WORDS;
      cycle(1'b1, a, 1'b1, (a + 1 + $urandom % (WORDS - 1)) % WORDS);
      cycle($urandom % 2, (a + 1) % WORDS, 1'b1, a);
      idle($urandom % 3);
    end

    // Random traffic that never reads a word in the cycle of its write
    for (int n = 0; n < 20000; n++) begin
      int  w;
      int  r;
      w = $urandom % WORDS;
      r = $urandom % WORDS;
      if (r == w) r = (r + 1) % WORDS;
      cycle($urandom % 2, w, $urandom % 3 == 0, r);
    end
    idle(3);

    // Reset with a read pending, and a read in the first cycle after the reset
    cycle(1'b0, 0, 1'b1, 5);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    read_enable = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    cycle(1'b0, 0, 1'b1, 6);
    idle(3);

    if (reads_checked < WORDS) fail($sformatf("only %0d reads checked", reads_checked));
    $display("POWER sram %0d: %0d reads checked, %0d errors", WORDS, reads_checked, errors);
    done = 1'b1;
  end

endmodule


// The whole top at its ports: APB accesses across resets, in mid traffic and back to back, and scan mode
module ctu_power_review_top (
  input  logic run,
  output logic done,
  output int   errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic          trig_clk = 1'b0;
  logic          trig_rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic          scan_clk = 1'b0;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [3:0]    scan_out;
  logic [31:0]   trg_valid = '0;
  logic [1023:0] trg_data = '0;
  logic [31:0]   trg_ready;
  logic [31:0]   tag_valid;
  logic [1023:0] tag_data;
  logic          daq_valid;
  logic [63:0]   daq_data;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_clock_on = 1'b0;

  always #6.6665 trig_clk = run ? !trig_clk : 1'b0;
  initial #3.1 forever #10 pclk = run ? !pclk : 1'b0;
  always #25 scan_clk = scan_clock_on ? !scan_clk : 1'b0;

  ctu_top dut (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .trg_valid   (trg_valid),
    .trg_data    (trg_data),
    .trg_ready   (trg_ready),
    .tag_valid   (tag_valid),
    .tag_data    (tag_data),
    .tag_ready   ({32{1'b1}}),
    .daq_valid   (daq_valid),
    .daq_data    (daq_data),
    .daq_ready   (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  task automatic fail(input string text);
    errors = errors + 1;
    $display("POWER FAIL top at %t: %s", $time, text);
  endtask

  // Register values as the register map gives them
  logic [31:0] top_value [64];
  logic [31:0] sector_value [4][64];

  function automatic logic [31:0] top_field(input int index);
    if (index == 1) top_field = 32'h0000_000F;
    else if (index == 2 || index == 3) top_field = 32'h0000_FFFF;
    else if (index == 4) top_field = 32'h0000_00FF;
    else if (index >= 16 && index <= 23) top_field = 32'hFFFF_FFFF;
    else if (index >= 24 && index <= 31) top_field = 32'h0000_003F;
    else top_field = '0;
  endfunction

  function automatic logic [31:0] sector_field(input int index);
    if (index == 0) sector_field = 32'h0000_00FF;
    else if ((index >= 1 && index <= 3) || (index >= 8 && index <= 15)) sector_field = 32'h0000_FFFF;
    else sector_field = '0;
  endfunction

  task automatic reset_values();
    for (int index = 0; index < 64; index++) top_value[index] = '0;
    top_value[0] = 32'h4354_5531;
    top_value[1] = 32'h0000_000F;
    top_value[2] = 32'h0000_0400;
    top_value[3] = 32'h0000_FFFF;
    top_value[4] = 32'h0000_0064;
    for (int k = 0; k < 4; k++) begin
      for (int index = 0; index < 64; index++) sector_value[k][index] = '0;
      sector_value[k][0] = 32'h0000_00FF;
      sector_value[k][1] = 32'h0000_0400;
      sector_value[k][2] = 32'h0000_0400;
      sector_value[k][3] = 32'h0000_FFFF;
    end
  endtask

  // The model's view of a completed write on quiet inputs
  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    int index;
    int space;
    index = int'(address[7:2]);
    space = int'(address[11:8]);
    if (space == 0) begin
      if (index == 5) top_value[5] = top_value[5] & ~data;
      else if (index >= 7 && index <= 11) top_value[index] = '0;
      else if (top_field(index) != '0) top_value[index] = data & top_field(index);
    end else if (space <= 4) begin
      if (index == 4) sector_value[space - 1][4] = sector_value[space - 1][4] & ~data;
      else if (index >= 16 && index <= 39) sector_value[space - 1][index] = '0;
      else if (sector_field(index) != '0) sector_value[space - 1][index] = data & sector_field(index);
    end
  endtask

  task automatic set_value(input logic [11:0] address, input logic [31:0] value);
    if (address[11:8] == 4'd0) top_value[address[7:2]] = value;
    else if (address[11:8] <= 4'd4) sector_value[address[11:8] - 1][address[7:2]] = value;
  endtask

  function automatic logic [31:0] value_of(input logic [11:0] address);
    int space;
    space = int'(address[11:8]);
    if (space == 0) value_of = top_value[address[7:2]];
    else if (space <= 4) value_of = sector_value[space - 1][address[7:2]];
    else value_of = '0;
  endfunction

  // APB master: the setup phase from the next pclk edge, the access phase until pready
  int access_cycles;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    access_cycles = 1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    access_cycles = 2;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      access_cycles = access_cycles + 1;
      if (access_cycles > 200) begin
        fail($sformatf("no pready for %h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb(1'b1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("write of %h ended with an error", address));
    note_write(address, data);
  endtask

  task automatic read_checked(input logic [11:0] address);
    logic [31:0] read_data;
    logic        error;
    apb(1'b0, address, 32'd0, read_data, error);
    if (error !== 1'b0) fail($sformatf("read of %h ended with an error", address));
    else if (read_data !== value_of(address)) begin
      fail($sformatf("read of %h gave %h, expected %h", address, read_data, value_of(address)));
    end
  endtask

  task automatic read_all();
    for (int index = 0; index < 32; index++) read_checked(12'(4 * index));
    for (int k = 1; k <= 4; k++) begin
      for (int index = 0; index < 41; index++) read_checked(12'(256 * k + 4 * index));
    end
    read_checked(12'h5A0);
  endtask

  // Trigger links: words with the time of their cycle, malformed words counted as they are taken
  logic traffic_on = 1'b0;
  logic malformed_on = 1'b0;
  int   malformed_taken [32];

  always @(negedge trig_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (trg_valid[k] && !trg_ready[k]) begin
        // held until taken
      end else if (traffic_on && $urandom % 4 == 0) begin
        logic [1:0] kind;
        kind = ($urandom % 2 == 0) ? 2'b01 : 2'b10;
        if (malformed_on && $urandom % 6 == 0) kind = ($urandom % 2 == 0) ? 2'b00 : 2'b11;
        trg_valid[k] = 1'b1;
        trg_data[32 * k +: 32] = {kind, 30'($time)};
      end else begin
        trg_valid[k] = 1'b0;
      end
    end
  end

  always @(posedge trig_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (trg_valid[k] && trg_ready[k] && (trg_data[32 * k + 31] == trg_data[32 * k + 30])) begin
        malformed_taken[k] = malformed_taken[k] + 1;
      end
    end
  end

  // Gated registers at their reset values
  `define CTU_REVIEW_EXPECT(NAME, VALUE) \
    if ((NAME) !== (VALUE)) fail($sformatf("%s is %h, reset value %h", `"NAME`", (NAME), (VALUE)));

  `define CTU_REVIEW_SECTOR(S) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.link_enable, 8'hFF) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.stall_timeout, 16'h0400) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.tag_timeout, 16'h0400) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.age_period, 16'hFFFF) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.status, 24'd0) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.read_hold, 24'd0) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.write_index, 6'd0) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.write_data, 24'd0) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.point_delay, 128'd0) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.late_count, 128'd0) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.tag_drops, 128'd0) \
    `CTU_REVIEW_EXPECT(dut.S.u_ring.type_errors, 128'd0)

  task automatic expect_gated_reset();
    `CTU_REVIEW_SECTOR(u_sector0)
    `CTU_REVIEW_SECTOR(u_sector1)
    `CTU_REVIEW_SECTOR(u_sector2)
    `CTU_REVIEW_SECTOR(u_sector3)
    `CTU_REVIEW_EXPECT(dut.u_ring_master.sector_enable, 4'hF)
    `CTU_REVIEW_EXPECT(dut.u_ring_master.stall_timeout, 16'h0400)
    `CTU_REVIEW_EXPECT(dut.u_ring_master.age_tick_period, 16'hFFFF)
    `CTU_REVIEW_EXPECT(dut.u_ring_master.window_width, 8'h64)
    `CTU_REVIEW_EXPECT(dut.u_ring_master.sub_mask, 256'd0)
    `CTU_REVIEW_EXPECT(dut.u_ring_master.sub_threshold, 48'd0)
    `CTU_REVIEW_EXPECT(dut.u_ring_master.veto_count, 16'd0)
    `CTU_REVIEW_EXPECT(dut.u_ring_master.sector_late, 64'd0)
    `CTU_REVIEW_EXPECT(dut.u_event_store.u_sram_low.read_data, 32'd0)
    `CTU_REVIEW_EXPECT(dut.u_event_store.u_sram_high.read_data, 32'd0)
    `CTU_REVIEW_EXPECT(dut.u_tag_queue0.u_sram.read_data, 32'd0)
    `CTU_REVIEW_EXPECT(dut.u_tag_queue1.u_sram.read_data, 32'd0)
    `CTU_REVIEW_EXPECT(dut.u_tag_queue2.u_sram.read_data, 32'd0)
    `CTU_REVIEW_EXPECT(dut.u_tag_queue3.u_sram.read_data, 32'd0)
  endtask

  // A write cut by presetn after a number of pclk edges, then a read in the first cycle after the release
  task automatic write_cut_by_apb_reset(input logic [11:0] address, input logic [31:0] data, input int edges);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic        error;
    logic        finished;
    old_value = value_of(address);
    note_write(address, data);
    new_value = value_of(address);
    set_value(address, old_value);
    finished = 1'b0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    for (int n = 0; n < edges; n++) begin
      @(posedge pclk);
      if (apb_penable && apb_pready === 1'b1) finished = 1'b1;
      #1;
      apb_penable = 1'b1;
      if (finished) break;
    end
    #3;
    if (!finished) presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);
    #2;
    presetn = 1'b1;
    apb(1'b0, address, 32'd0, read_data, error);
    if (error !== 1'b0) fail($sformatf("read of %h after presetn ended with an error", address));
    if (read_data === new_value) set_value(address, new_value);
    else if (read_data !== old_value) fail($sformatf("%h holds %h after a write of %h cut by presetn, before %h", address,
                                                  read_data, data, old_value));
  endtask

  initial begin
    logic [31:0] read_data;
    logic        error;
    logic [31:0] value;
    int          malformed_total;

    errors = 0;
    malformed_total = 0;
    done = 1'b0;
    for (int k = 0; k < 32; k++) malformed_taken[k] = 0;
    reset_values();
    wait (run);

    // Both resets low from time 0; an access in the first cycle after presetn, the main side still in reset
    repeat (10) @(posedge pclk);
    #2;
    presetn = 1'b1;
    apb(1'b1, 12'h040, 32'hFFFF_FFFF, read_data, error);
    if (error !== 1'b1) fail("a write with the main side in reset ended without pslverr");

    // An access that starts right after trig_rst_n is released has no effect
    @(posedge trig_clk);
    #1;
    trig_rst_n = 1'b1;
    apb(1'b1, 12'h044, 32'hFFFF_FFFF, read_data, error);
    if (error !== 1'b1) fail("a write in the first pclk cycle after trig_rst_n ended without pslverr");
    repeat (8) @(posedge pclk);
    expect_gated_reset();
    read_all();

    // Every register written back to back, and read back
    for (int index = 0; index < 32; index++) write_checked(12'(4 * index), $urandom);
    for (int k = 1; k <= 4; k++) begin
      for (int index = 0; index < 41; index++) write_checked(12'(256 * k + 4 * index), $urandom);
    end
    read_all();

    // Mid traffic: configuration written and read back while triggers flow and counters count
    for (int k = 1; k <= 4; k++) write_checked(12'(256 * k), 32'h0000_00FF);
    write_checked(12'h004, 32'h0000_000F);
    traffic_on = 1'b1;
    malformed_on = 1'b1;
    for (int n = 0; n < 40; n++) begin
      logic [11:0] address;
      case ($urandom % 5)
        0: address = 12'(256 * (1 + $urandom % 4) + 32 + 4 * ($urandom % 8));
        1: address = 12'(64 + 4 * ($urandom % 16));
        2: address = 12'(256 * (1 + $urandom % 4) + 4 + 4 * ($urandom % 3));
        3: address = 12'h010;
        default: address = 12'h00C;
      endcase
      value = $urandom;
      if (address == 12'h060) value = 32'd2;
      write_checked(address, value);
      read_checked(address);
    end
    write_checked(12'h040, 32'hFFFF_FFFF);
    write_checked(12'h060, 32'd3);
    repeat (400) @(posedge trig_clk);

    // Malformed words counted exactly, and cleared in mid traffic. Disabled links drop their words at the
    // delay adder, so every malformed word taken has been counted when the FIFOs have drained.
    malformed_on = 1'b0;
    for (int k = 1; k <= 4; k++) write_checked(12'(256 * k), 32'h0000_0000);
    repeat (100) @(posedge trig_clk);
    for (int k = 0; k < 32; k++) begin
      malformed_total = malformed_total + malformed_taken[k];
      apb(1'b0, 12'(256 * (1 + k / 8) + 128 + 4 * (k % 8)), 32'd0, read_data, error);
      if (error !== 1'b0 || read_data !== 32'(malformed_taken[k])) begin
        fail($sformatf("TYPE_ERRORS of telescope %0d is %0d, %0d malformed words taken", k, read_data, malformed_taken[k]));
      end
      apb(1'b0, 12'(256 * (1 + k / 8) + 16), 32'd0, read_data, error);
      if (read_data[8 + k % 8] !== (malformed_taken[k] != 0)) begin
        fail($sformatf("STATUS of sector %0d is %h with %0d malformed words on link %0d", k / 8, read_data,
                       malformed_taken[k], k % 8));
      end
    end
    for (int k = 0; k < 32; k += 5) begin
      write_checked(12'(256 * (1 + k / 8) + 128 + 4 * (k % 8)), 32'd0);
      apb(1'b0, 12'(256 * (1 + k / 8) + 128 + 4 * (k % 8)), 32'd0, read_data, error);
      if (read_data !== 32'd0) fail($sformatf("TYPE_ERRORS of telescope %0d is %0d after its clear", k, read_data));
    end
    if (daq_valid === 1'bx) fail("daq_valid unknown in mid traffic");

    // presetn in every cycle of a top and of a sector write to gated registers
    traffic_on = 1'b0;
    repeat (60) @(posedge trig_clk);
    trig_rst_n = 1'b0;
    repeat (10) @(posedge trig_clk);
    #1;
    trig_rst_n = 1'b1;
    reset_values();
    for (int k = 0; k < 32; k++) malformed_taken[k] = 0;
    repeat (10) @(posedge pclk);
    read_all();
    for (int edges = 1; edges <= 12; edges++) write_cut_by_apb_reset(12'h048, $urandom, edges);
    for (int edges = 1; edges <= 19; edges++) write_cut_by_apb_reset(12'h22C, $urandom, edges);
    read_all();

    // trig_rst_n in the middle of a sector write: pslverr, then every register at its reset value
    fork
      begin
        apb(1'b1, 12'h320, 32'h0000_1234, read_data, error);
        if (error !== 1'b1) fail("a write cut by trig_rst_n ended without pslverr");
      end
      begin
        repeat (9) @(posedge pclk);
        #4;
        trig_rst_n = 1'b0;
        repeat (10) @(posedge trig_clk);
        #1;
        trig_rst_n = 1'b1;
      end
    join
    reset_values();
    repeat (10) @(posedge pclk);
    expect_gated_reset();
    read_all();

    // Scan mode: shift opens every gate, capture follows the enables, the reset bypass clears the gated
    // registers and the first edges after its release leave them there
    scan_mode = 1'b1;
    scan_clock_on = 1'b1;
    @(negedge scan_clk);
    scan_en = 1'b1;
    repeat (40) @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (3) @(negedge scan_clk);
    scan_en = 1'b1;
    repeat (10) @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (2) @(negedge scan_clk);
    @(posedge scan_clk);
    #10;
    trig_rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    expect_gated_reset();
    repeat (3) @(posedge scan_clk);
    #35;
    trig_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (2) @(posedge scan_clk);
    #1;
    expect_gated_reset();
    #10;
    trig_rst_n = 1'b0;
    repeat (2) @(posedge scan_clk);
    #10;
    trig_rst_n = 1'b1;
    repeat (2) @(posedge scan_clk);
    #1;
    expect_gated_reset();

    // Back to functional mode through both resets
    trig_rst_n = 1'b0;
    presetn = 1'b0;
    scan_mode = 1'b0;
    scan_clock_on = 1'b0;
    repeat (10) @(posedge trig_clk);
    #1;
    presetn = 1'b1;
    trig_rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    read_all();

    $display("POWER top: %0d malformed words counted, %0d errors", malformed_total, errors);
    done = 1'b1;
  end

endmodule


module ctu_power_review_tb;

  timeunit 1ns;
  timeprecision 1ps;

  string test;
  logic  run_ring_node = 1'b0;
  logic  run_ring_master = 1'b0;
  logic  run_store = 1'b0;
  logic  run_queue = 1'b0;
  logic  run_top = 1'b0;
  logic  [4:0] done;
  int    errors [5];

  ctu_power_review_ring_node u_ring_node (.run(run_ring_node), .done(done[0]), .errors(errors[0]));
  ctu_power_review_ring_master u_ring_master (.run(run_ring_master), .done(done[1]), .errors(errors[1]));
  ctu_power_review_sram #(.WORDS(512)) u_store (.run(run_store), .done(done[2]), .errors(errors[2]));
  ctu_power_review_sram #(.WORDS(256)) u_queue (.run(run_queue), .done(done[3]), .errors(errors[3]));
  ctu_power_review_top u_top (.run(run_top), .done(done[4]), .errors(errors[4]));

  // Shift in the bench now running, for the gate probes
  logic shifting;

  assign shifting = u_ring_node.scan_en | u_ring_master.scan_en | u_store.scan_en | u_queue.scan_en | u_top.scan_en;

  // The benches run one after another
  initial begin
    int total;
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (!(test == "all" || test == "ring_node" || test == "ring_master" || test == "sram" || test == "top")) begin
      $display("POWER FAIL unknown test %s", test);
      $finish;
    end
    if (test == "all" || test == "ring_node") begin
      run_ring_node = 1'b1;
      wait (done[0]);
      run_ring_node = 1'b0;
    end
    if (test == "all" || test == "ring_master") begin
      run_ring_master = 1'b1;
      wait (done[1]);
      run_ring_master = 1'b0;
    end
    if (test == "all" || test == "sram") begin
      run_store = 1'b1;
      wait (done[2]);
      run_store = 1'b0;
      run_queue = 1'b1;
      wait (done[3]);
      run_queue = 1'b0;
    end
    if (test == "all" || test == "top") begin
      run_top = 1'b1;
      wait (done[4]);
      run_top = 1'b0;
    end
    total = 0;
    for (int n = 0; n < 5; n++) total = total + errors[n];
    if (total == 0) $display("POWER PASS");
    else $display("POWER FAIL %0d errors in test %s", total, test);
    $finish;
  end

  // Time-out
  initial begin
    #50ms;
    $display("POWER FAIL time-out");
    $finish;
  end

endmodule
