// ----------------------------------------------------------------------------
// crack_stage.sv    Crack lanes and the crack register
// ----------------------------------------------------------------------------

module crack_stage #(
  parameter int LANES = 8
) (
  input  logic           clk,
  input  logic           scan_en,

  // stage-5 window
  input  logic           s5_thread,
  input  logic           s5_upper,
  input  logic [47:2]    s5_window,
  input  logic [3:0]     s5_count,
  input  logic [511:0]   s5_mops,
  input  logic [7:0]     s5_pred_mask,
  input  logic [5:0]     s5_set,
  input  logic [2:0]     s5_way,

  // pass control
  input  logic           pass,
  input  logic           pass_load,
  input  logic           load,
  output logic           more_passes,

  // window entering the crack register
  output logic           load_mismatch,
  output logic [4:0]     load_total,
  output logic [71:0]    load_select,

  // crack register
  output logic           cr_thread,
  output logic [5:0]     cr_set,
  output logic [2:0]     cr_way,
  output logic [7:0]     cr_actual_mask,
  output logic [7:0]     cr_present,
  output logic [4:0]     cr_total,
  output logic [2047:0]  slots
);

  logic [7:0]  present;
  logic [7:0]  actual_mask;
  logic [7:0]  pred_mask;
  logic [3:0]  crack_count;
  logic        window_clk;
  logic        cr_upper;
  logic [47:2] cr_window;

  // ----------------------------------------------------------------------------
  // Masks, mismatch and micro-op total
  // ----------------------------------------------------------------------------

  always_comb begin
    crack_count = '0;
    for (int m = 0; m < 8; m++) begin
      present[m]     = s5_count > 4'(m);
      actual_mask[m] = s5_mops[64*m + 55] & present[m];
      pred_mask[m]   = s5_pred_mask[m] & present[m];
      crack_count    = crack_count + 4'(actual_mask[m]);
    end
  end

  assign load_mismatch = |(actual_mask ^ pred_mask);
  assign load_total    = {1'b0, s5_count} + {1'b0, crack_count};

  // A window on its second pass enters with the actual mask's selects, as
  // its crack bits all stand in stage 5 since the first pass.
  dispatch_select u_predicted (
    .mask    (pass ? actual_mask : pred_mask),
    .present (present),
    .beat    (1'b0),
    .select  (load_select)
  );

  // A window of more than LANES macro-ops takes a second pass through the
  // lanes; LANES from 4 to 8 never needs a third.
  if (LANES < 8) begin : g_passes
    assign more_passes = ~pass & (s5_count > 4'(LANES));
  end else begin : g_single_pass
    assign more_passes = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  logic [7:0]  lane_opcode      [LANES];
  logic        lane_cracked     [LANES];
  logic        lane_fused       [LANES];
  logic [2:0]  lane_offset      [LANES];
  logic [26:0] lane_immediate   [LANES];
  logic        lane_first_end   [LANES];
  logic [6:0]  lane_first_dst   [LANES];
  logic [5:0]  lane_first_src0  [LANES];
  logic [6:0]  lane_first_src1  [LANES];
  logic [6:0]  lane_first_src2  [LANES];
  logic        lane_second_end  [LANES];
  logic [5:0]  lane_second_dst  [LANES];
  logic [5:0]  lane_second_src1 [LANES];
  logic [5:0]  lane_second_src2 [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] mop;
    logic [2:0]  index;

    if (l + LANES < 8) begin : g_two_passes
      assign mop   = pass ? s5_mops[64*(l + LANES) +: 64] : s5_mops[64*l +: 64];
      assign index = pass ? 3'(l + LANES) : 3'(l);
    end else begin : g_one_pass
      assign mop   = s5_mops[64*l +: 64];
      assign index = 3'(l);
    end

    crack_lane u_lane (
      .mop         (mop),
      .index       (index),
      .last        ({1'b0, index} == s5_count - 4'd1),
      .opcode      (lane_opcode[l]),
      .cracked     (lane_cracked[l]),
      .fused       (lane_fused[l]),
      .offset      (lane_offset[l]),
      .immediate   (lane_immediate[l]),
      .first_end   (lane_first_end[l]),
      .first_dst   (lane_first_dst[l]),
      .first_src0  (lane_first_src0[l]),
      .first_src1  (lane_first_src1[l]),
      .first_src2  (lane_first_src2[l]),
      .second_end  (lane_second_end[l]),
      .second_dst  (lane_second_dst[l]),
      .second_src1 (lane_second_src1[l]),
      .second_src2 (lane_second_src2[l])
    );
  end

  // ----------------------------------------------------------------------------
  // Window fields
  // ----------------------------------------------------------------------------

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    cr_thread      <= s5_thread;
    cr_upper       <= s5_upper;
    cr_window      <= s5_window;
    cr_set         <= s5_set;
    cr_way         <= s5_way;
    cr_actual_mask <= actual_mask;
    cr_present     <= present;
    cr_total       <= load_total;
  end

  // ----------------------------------------------------------------------------
  // Macro-op registers and slots
  // ----------------------------------------------------------------------------

  // Register group m takes macro-op m from lane m mod LANES in pass
  // m / LANES. Slot 2m is its first micro-op, slot 2m+1 its second; the
  // window fields, widened registers and constants are added here.
  for (genvar m = 0; m < 8; m++) begin : g_macro_op
    localparam int LANE = m % LANES;
    localparam bit PASS = (m / LANES) != 0;

    logic        group_clk;
    logic [7:0]  opcode;
    logic        cracked;
    logic        fused;
    logic [2:0]  offset;
    logic [26:0] immediate;
    logic        first_end;
    logic [6:0]  first_dst;
    logic [5:0]  first_src0;
    logic [6:0]  first_src1;
    logic [6:0]  first_src2;
    logic        second_end;
    logic [5:0]  second_dst;
    logic [5:0]  second_src1;
    logic [5:0]  second_src2;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_load & (pass == PASS)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      opcode      <= lane_opcode[LANE];
      cracked     <= lane_cracked[LANE];
      fused       <= lane_fused[LANE];
      offset      <= lane_offset[LANE];
      immediate   <= lane_immediate[LANE];
      first_end   <= lane_first_end[LANE];
      first_dst   <= lane_first_dst[LANE];
      first_src0  <= lane_first_src0[LANE];
      first_src1  <= lane_first_src1[LANE];
      first_src2  <= lane_first_src2[LANE];
      second_end  <= lane_second_end[LANE];
      second_dst  <= lane_second_dst[LANE];
      second_src1 <= lane_second_src1[LANE];
      second_src2 <= lane_second_src2[LANE];
    end

    assign slots[256*m +: 128] = {
      opcode,
      1'b0,                                // part
      cracked,
      fused,
      first_end,
      cr_thread,
      cr_upper,
      offset,
      cr_window,
      first_dst,
      {1'b0, first_src0},
      first_src1,
      first_src2,
      {{10{immediate[26]}}, immediate}
    };

    assign slots[256*m + 128 +: 128] = {
      opcode,
      1'b1,                                // part
      1'b1,                                // cracked
      fused,
      second_end,
      cr_thread,
      cr_upper,
      offset,
      cr_window,
      {1'b0, second_dst},
      7'(64 + m),                          // src0, the crack temporary
      {1'b0, second_src1},
      {1'b0, second_src2},
      37'd0
    };
  end

endmodule
