// ----------------------------------------------------------------------------
// xing_fabric.sv    Fabric side of the command handshake
// ----------------------------------------------------------------------------

module xing_fabric (
  input  logic        hclk,
  input  logic        hresetn,

  // from the registers
  input  logic        config_enable,
  input  logic [7:0]  config_way_lock,
  input  logic        config_changed,
  input  logic        predictor_start,
  input  logic        debug_start,
  input  logic [13:0] debug_address,

  // to the registers
  output logic        core_ready,
  output logic        predictor_done,
  output logic        debug_done,
  output logic        debug_abandon,

  // crossing
  output logic        request,
  output logic [2:0]  command_kind,
  output logic [13:0] command_payload,
  input  logic        acknowledge,
  input  logic        core_status
);

  // command_kind bits, one-hot
  localparam int CONFIG    = 0;
  localparam int PREDICTOR = 1;
  localparam int DEBUG     = 2;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state_q;
  logic        request_q;
  logic [2:0]  kind_q;
  logic [13:0] payload_q;

  logic        acknowledge_sync;
  logic        core_ready_q;
  logic        core_ready_rise;

  logic        config_pending_q;
  logic        predictor_pending_q;
  logic        debug_pending_q;

  logic        issue;
  logic [2:0]  issue_kind;
  logic        complete;
  logic        abandon;

  // ----------------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------------

  sync_2ff u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_status_sync (
    .clk (hclk),
    .d   (core_status),
    .q   (core_ready)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn)
      core_ready_q <= 1'b0;
    else
      core_ready_q <= core_ready;
  end

  assign core_ready_rise = core_ready & ~core_ready_q;

  // ----------------------------------------------------------------------------
  // Command selection
  // ----------------------------------------------------------------------------

  // Nothing is sent while the core is in reset or its walk; configuration
  // goes again when the core comes back.
  assign issue = (state_q == IDLE) & ~acknowledge_sync & core_ready
               & (config_pending_q | predictor_pending_q | debug_pending_q);

  assign issue_kind[CONFIG]    = config_pending_q;
  assign issue_kind[PREDICTOR] = ~config_pending_q & predictor_pending_q;
  assign issue_kind[DEBUG]     = ~config_pending_q & ~predictor_pending_q;

  // A core reset clears the core's side of the command, and the core takes
  // no request until its 64-cycle walk ends, long after req has fallen here
  // (about four hclk cycles after the reset). So a command out when the core
  // resets is dropped at once; configuration goes again on the core's return.
  assign abandon  = (state_q == REQUEST) & ~core_ready;
  assign complete = (state_q == REQUEST) & core_ready & acknowledge_sync;

  assign predictor_done = complete & kind_q[PREDICTOR];
  assign debug_done     = complete & kind_q[DEBUG];
  assign debug_abandon  = (~core_ready & debug_pending_q) | (abandon & kind_q[DEBUG]);

  // ----------------------------------------------------------------------------
  // Pending commands
  // ----------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_pending_q    <= 1'b1;
      predictor_pending_q <= 1'b0;
      debug_pending_q     <= 1'b0;
    end else begin
      if (issue && issue_kind[CONFIG])
        config_pending_q <= 1'b0;
      if (config_changed || core_ready_rise)
        config_pending_q <= 1'b1;

      if (issue && issue_kind[PREDICTOR])
        predictor_pending_q <= 1'b0;
      if (predictor_start || (abandon && kind_q[PREDICTOR]))
        predictor_pending_q <= 1'b1;

      if ((issue && issue_kind[DEBUG]) || !core_ready)
        debug_pending_q <= 1'b0;
      if (debug_start)
        debug_pending_q <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------------

  // Reset enters RELEASE, so req stays low for at least two cycles (RELEASE,
  // IDLE) before it rises again. The core drops a late acknowledge within
  // four core cycles of req falling, well inside that gap, so it is never
  // taken for the next command.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q   <= RELEASE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (issue) begin
            state_q   <= REQUEST;
            request_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_sync || !core_ready) begin
            state_q   <= RELEASE;
            request_q <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync)
            state_q <= IDLE;
        end
      endcase
    end
  end

  // The command is held while req is high and has no reset: a fabric reset
  // must not change it under a capture already under way in the core.
  always_ff @(posedge hclk) begin
    if (issue) begin
      kind_q    <= issue_kind;
      payload_q <= issue_kind[CONFIG] ? {5'b0, config_enable, config_way_lock} : debug_address;
    end
  end

  assign request         = request_q;
  assign command_kind    = kind_q;
  assign command_payload = payload_q;

endmodule
