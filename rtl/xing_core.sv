// ----------------------------------------------------------------------------
// xing_core.sv    Core side of the command handshake
// ----------------------------------------------------------------------------

module xing_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // crossing
  input  logic        request,
  input  logic [2:0]  command_kind,
  input  logic [13:0] command_payload,
  output logic        acknowledge,
  output logic [31:0] response,
  output logic        core_status,

  // core
  input  logic        walk_done,
  output logic        cfg_enable,
  output logic [7:0]  cfg_way_lock,
  output logic        cfg_arrived,
  output logic        pred_clear,
  output logic        dbg_request,
  output logic [13:0] dbg_address,
  input  logic        dbg_done,
  input  logic [31:0] dbg_data
);

  // command_kind bits, one-hot
  localparam int CONFIG    = 0;
  localparam int PREDICTOR = 1;
  localparam int DEBUG     = 2;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_DATA,
    ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        acknowledge_q;
  logic        abandoned_q;
  logic        ready_q;
  logic [2:0]  kind_q;
  logic [13:0] payload_q;
  logic [31:0] response_q;
  logic        response_clk;

  logic        request_sync;
  logic        capture;

  logic        cfg_enable_q;
  logic [7:0]  cfg_way_lock_q;
  logic        cfg_arrived_q;
  logic        pred_clear_q;
  logic        dbg_request_q;

  // ----------------------------------------------------------------------------
  // Request synchronizer and core status
  // ----------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Registered so that the fabric synchronizes a single flop.
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= walk_done;
  end

  // ----------------------------------------------------------------------------
  // Command capture
  // ----------------------------------------------------------------------------

  // Requests wait for the end of the reset walk. The fabric drops a request
  // that was out at the core reset long before then.
  assign capture = (state_q == IDLE) & request_sync & ready_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      kind_q    <= command_kind;
      payload_q <= command_payload;
    end
  end

  // ----------------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------------

  // The acknowledge only rises while req is seen high and falls the cycle
  // after req is seen low. A debug read whose req fell before its data came
  // back (fabric reset) is finished without an acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q       <= IDLE;
      acknowledge_q <= 1'b0;
      abandoned_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (capture)
            state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (kind_q[DEBUG])
            state_q <= WAIT_DATA;
          else if (request_sync) begin
            state_q       <= ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end else
            state_q <= IDLE;
        end
        WAIT_DATA: begin
          if (!request_sync)
            abandoned_q <= 1'b1;
          if (dbg_done) begin
            abandoned_q <= 1'b0;
            if (request_sync && !abandoned_q) begin
              state_q       <= ACKNOWLEDGE;
              acknowledge_q <= 1'b1;
            end else
              state_q <= IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            state_q       <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held while the acknowledge is high; no reset, for the same reason as the
  // fabric's command.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      ((state_q == WAIT_DATA) & dbg_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_q <= dbg_data;
  end

  // ----------------------------------------------------------------------------
  // Commands into the core
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable_q   <= 1'b1;
      cfg_way_lock_q <= 8'h00;
      cfg_arrived_q  <= 1'b0;
      pred_clear_q   <= 1'b0;
      dbg_request_q  <= 1'b0;
    end else begin
      if (state_q == EXECUTE && kind_q[CONFIG]) begin
        cfg_enable_q   <= payload_q[8];
        cfg_way_lock_q <= payload_q[7:0];
        cfg_arrived_q  <= 1'b1;
      end
      pred_clear_q  <= (state_q == EXECUTE) & kind_q[PREDICTOR];
      dbg_request_q <= (state_q == EXECUTE) & kind_q[DEBUG];
    end
  end

  assign acknowledge  = acknowledge_q;
  assign response     = response_q;
  assign core_status  = ready_q;
  assign cfg_enable   = cfg_enable_q;
  assign cfg_way_lock = cfg_way_lock_q;
  assign cfg_arrived  = cfg_arrived_q;
  assign pred_clear   = pred_clear_q;
  assign dbg_request  = dbg_request_q;
  assign dbg_address  = payload_q;

endmodule
