// ----------------------------------------------------------------------------
// fill_packer.sv    Assembles fill beats into one window of macro-ops
// ----------------------------------------------------------------------------

module fill_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // fill port
  input  logic         fill_valid,
  input  logic [47:2]  fill_vaddr,
  input  logic         fill_upper,
  input  logic         fill_thread,
  input  logic [3:0]   fill_count,
  input  logic [511:0] fill_mop,
  input  logic         fill_last,
  input  logic         fill_uncacheable,
  output logic         fill_ready,
  output logic [1:0]   fill_end,

  // control
  input  logic         invalidate,
  input  logic         fill_allowed,
  input  logic         cfg_enable,
  input  logic         window_finish,

  // assembled window
  output logic         window_pending,
  output logic         window_stop,
  output logic [47:2]  window_vaddr,
  output logic         window_upper,
  output logic         window_thread,
  output logic [3:0]   window_count,
  output logic [511:0] window_mops
);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic         fill_ready_q;
  logic         beat_valid_q;
  logic         mid_window_q;
  logic         discard_q;
  logic         assembling_q;
  logic [3:0]   offset_q;
  logic         overflow_q;
  logic         uncacheable_q;
  logic         window_pending_q;

  logic         fill_ready_d;
  logic         beat_valid_d;
  logic         mid_window_d;
  logic         discard_d;
  logic         assembling_d;
  logic [3:0]   offset_d;
  logic         overflow_d;
  logic         uncacheable_d;
  logic         window_pending_d;

  logic [47:2]  beat_vaddr_q;
  logic         beat_upper_q;
  logic         beat_thread_q;
  logic [3:0]   beat_count_q;
  logic [511:0] beat_mop_q;
  logic         beat_last_q;
  logic         beat_uncacheable_q;

  logic [47:2]  window_vaddr_q;
  logic         window_upper_q;
  logic         window_thread_q;

  // ---------------------------------------------------------------------------
  // Beat acceptance
  // ---------------------------------------------------------------------------

  logic accept;
  logic keep;
  logic load_beat;
  logic accept_last;

  assign accept      = fill_valid & fill_ready_q;
  assign accept_last = accept & fill_last;

  // The beats that remain of a window cut by an invalidate are dropped up
  // to its last beat.
  assign keep = accept & ~discard_q & ~invalidate;

  // flush_invalidate arrives late in the cycle, so it stays off the clock
  // gate enables below: a beat or window cut by it may still be loaded,
  // and the cleared valid and assembly state make that load harmless.
  assign load_beat = accept & ~discard_q;

  assign fill_end[0] = accept_last & ~fill_thread;
  assign fill_end[1] = accept_last & fill_thread;

  // ---------------------------------------------------------------------------
  // Assembly of the registered beat
  // ---------------------------------------------------------------------------

  logic         assemble;
  logic [3:0]   base;
  logic [4:0]   total;
  logic         beat_overflow;
  logic         beat_uncacheable;
  logic         complete;
  logic         dropped;
  logic [511:0] shifted_mops;

  assign assemble         = beat_valid_q & ~invalidate;
  assign base             = assembling_q ? offset_q : 4'd0;
  assign total            = 5'(base) + 5'(beat_count_q);
  assign beat_overflow    = (assembling_q & overflow_q) | (total > 5'd8);
  assign beat_uncacheable = (assembling_q & uncacheable_q) | beat_uncacheable_q;
  assign complete         = assemble & beat_last_q;
  assign dropped          = beat_overflow | beat_uncacheable | (total == 5'd0) | ~cfg_enable;

  assign shifted_mops = beat_mop_q << (64 * base);

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  always_comb begin
    beat_valid_d  = keep;
    mid_window_d  = accept ? ~fill_last : mid_window_q;
    discard_d     = invalidate ? mid_window_d : (discard_q & ~accept_last);
    assembling_d  = invalidate ? 1'b0 : (assemble ? ~beat_last_q : assembling_q);
    offset_d      = assemble ? total[3:0] : offset_q;
    overflow_d    = assemble ? beat_overflow : overflow_q;
    uncacheable_d = assemble ? beat_uncacheable : uncacheable_q;

    window_pending_d = ~invalidate & ((complete & ~dropped) | (window_pending_q & ~window_finish));

    fill_ready_d = fill_allowed & ~invalidate & ~accept_last & ~window_pending_d;
  end

  assign window_stop = accept_last | window_pending_d;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic control_enable;
  logic control_clk;

  // A window waiting for its write holds fill_ready low, so the end of the
  // wait is covered by window_pending_q and the victim choice stays off
  // this enable.
  assign control_enable = rst | fill_valid | beat_valid_q | invalidate | window_pending_q
                        | (fill_allowed ^ fill_ready_q);

  clock_gate control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      fill_ready_q     <= 1'b0;
      beat_valid_q     <= 1'b0;
      mid_window_q     <= 1'b0;
      discard_q        <= 1'b0;
      assembling_q     <= 1'b0;
      offset_q         <= '0;
      overflow_q       <= 1'b0;
      uncacheable_q    <= 1'b0;
      window_pending_q <= 1'b0;
    end else begin
      fill_ready_q     <= fill_ready_d;
      beat_valid_q     <= beat_valid_d;
      mid_window_q     <= mid_window_d;
      discard_q        <= discard_d;
      assembling_q     <= assembling_d;
      offset_q         <= offset_d;
      overflow_q       <= overflow_d;
      uncacheable_q    <= uncacheable_d;
      window_pending_q <= window_pending_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic beat_clk;

  clock_gate beat_gate (
    .clk         (clk),
    .enable      (load_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_vaddr_q       <= fill_vaddr;
    beat_upper_q       <= fill_upper;
    beat_thread_q      <= fill_thread;
    beat_count_q       <= fill_count;
    beat_mop_q         <= fill_mop;
    beat_last_q        <= fill_last;
    beat_uncacheable_q <= fill_uncacheable;
  end

  // ---------------------------------------------------------------------------
  // Window header, taken from the first beat
  // ---------------------------------------------------------------------------

  logic header_clk;

  clock_gate header_gate (
    .clk         (clk),
    .enable      (beat_valid_q & ~assembling_q),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    window_vaddr_q  <= beat_vaddr_q;
    window_upper_q  <= beat_upper_q;
    window_thread_q <= beat_thread_q;
  end

  // ---------------------------------------------------------------------------
  // Window macro-ops, one clock gate per position
  // ---------------------------------------------------------------------------

  // The first beat of a window loads every position, so that the slots past
  // its last macro-op are written as zeros.
  for (genvar position = 0; position < 8; position++) begin : gen_position
    logic        enable;
    logic        used;
    logic        gated_clk;
    logic [63:0] mop_q;

    assign used   = 5'(position) < total;
    assign enable = beat_valid_q & (~assembling_q | ((5'(position) >= 5'(base)) & used));

    clock_gate gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      mop_q <= used ? shifted_mops[64 * position +: 64] : 64'd0;

    assign window_mops[64 * position +: 64] = mop_q;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign fill_ready     = fill_ready_q;
  assign window_pending = window_pending_q;
  assign window_vaddr   = window_vaddr_q;
  assign window_upper   = window_upper_q;
  assign window_thread  = window_thread_q;
  assign window_count   = offset_q;

endmodule
