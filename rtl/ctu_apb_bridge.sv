// APB3 slave on pclk that hands each access to the main clock. The pclk side
// raises a level request once the main side is idle, with address, data and
// direction held in registers. The main side captures them, runs the access,
// keeps a copy of the response and holds its acknowledge until the request
// falls, and a busy level shows an access still running after a pclk reset.
// A flag of whether the main clock's logic is out of reset ends an access
// with PSLVERR when it is clear.
//
// The pclk side sees the main side's levels only through its two-stage
// synchronizers, which no reset clears: a main reset clears the levels
// themselves at once, and the synchronizers pass the fall on at a pclk edge.
// Every pclk register therefore sees the same value of each level at an
// edge, and the response outputs change only after pclk edges.
module ctu_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // Main clock status seen from pclk
  logic main_running;
  logic main_running_sync;
  logic main_busy;
  logic main_busy_sync;
  logic main_ack;
  logic main_ack_sync;

  // No reset clears these synchronizers: after a pclk reset they still show
  // an access that the main side is finishing, and after a main reset they
  // pass the fall of the levels on at a pclk edge.
  ctu_sync u_running_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (main_running),
    .q     (main_running_sync)
  );

  ctu_sync u_busy_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (main_busy),
    .q     (main_busy_sync)
  );

  ctu_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (main_ack),
    .q     (main_ack_sync)
  );

  // APB side, the byte offset is not needed
  logic unused_inputs;

  assign unused_inputs = apb_paddr[1] ^ apb_paddr[0];

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_REQUEST
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        main_lost;
  logic        ready_reg;
  logic        finished_on_bus;
  logic        error_reg;
  logic [31:0] read_reg;
  logic        held_write;
  logic [11:2] held_address;
  logic [31:0] held_data;
  logic        kept_error;
  logic [31:0] kept_data;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      main_lost <= 1'b0;
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      read_reg <= '0;
      finished_on_bus <= 1'b0;
    end else begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      request <= 1'b0;
      main_lost <= main_lost || !main_running_sync;

      // After its response a transfer stays on the bus in its access phase
      // until the master samples pready. No access starts before the bus
      // leaves that phase, so a transfer is never run twice.
      finished_on_bus <= finished_on_bus && apb_psel && apb_penable;

      case (apb_state)
        APB_IDLE: begin
          main_lost <= !main_running_sync;
          if (apb_psel && !(finished_on_bus && apb_penable)) begin
            apb_state <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (main_lost) begin
            apb_state <= APB_IDLE;
            ready_reg <= 1'b1;
            error_reg <= 1'b1;
            read_reg <= '0;
            finished_on_bus <= 1'b1;
          end else if (!main_busy_sync && !main_ack_sync) begin
            apb_state <= APB_REQUEST;
            request <= 1'b1;
          end
        end

        APB_REQUEST: begin
          if (main_lost) begin
            apb_state <= APB_IDLE;
            ready_reg <= 1'b1;
            error_reg <= 1'b1;
            read_reg <= '0;
            finished_on_bus <= 1'b1;
          end else if (main_ack_sync) begin
            apb_state <= APB_IDLE;
            ready_reg <= 1'b1;
            error_reg <= kept_error;
            read_reg <= kept_error ? 32'd0 : kept_data;
            finished_on_bus <= 1'b1;
          end else begin
            request <= 1'b1;
          end
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Held request, not reset so that a pclk reset cannot change it while the
  // main side may still be capturing it
  // It is clocked through a gate that opens only in the cycle that raises
  // the request.
  logic held_clk;

  ctu_clock_gate u_held_gate (
    .clk       (pclk),
    .enable    (apb_state == APB_WAIT && !main_lost && !main_busy_sync && !main_ack_sync),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= apb_pwrite;
    held_address <= apb_paddr[11:2];
    held_data <= apb_pwdata;
  end

  // The response is decided at the edge that registers it: error_reg is high
  // only in the response cycle, and read_reg holds the last response's data.
  assign apb_pready = ready_reg;
  assign apb_pslverr = error_reg;
  assign apb_prdata = read_reg;

  // Main side
  logic request_sync;

  ctu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  logic accept;

  assign accept = request_sync && !main_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_running <= 1'b0;
      main_busy <= 1'b0;
      main_ack <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      main_running <= 1'b1;
      request_valid <= accept;
      if (accept) begin
        main_busy <= 1'b1;
      end else if (main_busy && !main_ack && response_valid) begin
        main_ack <= 1'b1;
      end else if (main_ack && !request_sync) begin
        main_busy <= 1'b0;
        main_ack <= 1'b0;
      end
    end
  end

  // The request's copy is clocked only in the cycle that accepts it
  logic request_clk;

  ctu_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= held_write;
    request_address <= held_address;
    request_data <= held_data;
  end

  // The response's copy is not reset, so that a main reset cannot change it
  // while the pclk side may still take it. It is loaded in the cycle that
  // raises the acknowledge. A clock gate of its own made these the latest
  // registers of the main clock's tree.
  always_ff @(posedge clk) begin
    if (main_busy && !main_ack && response_valid) begin
      kept_error <= response_error;
      kept_data <= response_data;
    end
  end

endmodule
