// ----------------------------------------------------------------------------
// line_select.sv    Data read, line select and stage-5 register
// ----------------------------------------------------------------------------

module line_select (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              hold,
  input  logic              flush_valid,
  input  logic              flush_thread,

  // compare stage
  input  logic              stage2_advance,
  input  logic              stage3_load,
  input  logic [47:2]       stage2_vaddr,
  input  logic              stage2_upper,
  input  logic              stage2_thread,
  input  logic [7:0]        head_onehot,
  input  logic [2:0]        head_way,
  input  logic [7:0]        second_onehot,
  input  logic [2:0]        second_way,
  input  logic [3:0]        head_count,
  input  logic [63:0]       masks,
  input  logic              mask_capture,
  output logic [63:0]       stage3_masks,

  // data macros
  input  logic [7:0][255:0] data_read,
  output logic [7:0]        data_enable,
  output logic [5:0]        stage3_set,
  output logic              stage3_valid,

  // replacement touch, head way first
  output logic              touch_valid,
  output logic [5:0]        touch_set,
  output logic [2:0]        touch_first,
  output logic              touch_second_valid,
  output logic [2:0]        touch_second,

  // debug read of a data line
  input  logic              debug_load,
  input  logic [7:0]        debug_way,
  output logic [255:0]      first_line,

  // stage-5 register
  output logic              s5_valid,
  output logic              s5_thread,
  output logic              s5_upper,
  output logic [47:2]       s5_window,
  output logic [3:0]        s5_count,
  output logic [511:0]      s5_mops,
  output logic [7:0]        s5_pred_mask,
  output logic [5:0]        s5_set,
  output logic [2:0]        s5_way
);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic         stage3_valid_q;
  logic         touch_valid_q;
  logic         stage4_valid_q;
  logic         s5_valid_q;

  logic         stage3_valid_d;
  logic         stage4_valid_d;
  logic         s5_valid_d;

  logic [47:2]  stage3_vaddr_q;
  logic         stage3_upper_q;
  logic         stage3_thread_q;
  logic [3:0]   stage3_count_q;
  logic [7:0]   stage3_head_onehot_q;
  logic [2:0]   stage3_head_way_q;
  logic [7:0]   stage3_second_onehot_q;
  logic [2:0]   stage3_second_way_q;
  logic [63:0]  stage3_masks_q;

  logic [47:2]  stage4_vaddr_q;
  logic         stage4_upper_q;
  logic         stage4_thread_q;
  logic [3:0]   stage4_count_q;
  logic [7:0]   stage4_head_onehot_q;
  logic [2:0]   stage4_head_way_q;
  logic [7:0]   stage4_second_onehot_q;
  logic [7:0]   stage4_mask_q;

  logic         s5_thread_q;
  logic         s5_upper_q;
  logic [47:2]  s5_window_q;
  logic [3:0]   s5_count_q;
  logic [511:0] s5_mops_q;
  logic [7:0]   s5_pred_mask_q;
  logic [2:0]   s5_way_q;

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  logic [1:0] kill;

  assign kill[0] = flush_valid & ~flush_thread;
  assign kill[1] = flush_valid & flush_thread;

  always_comb begin
    if (~hold) begin
      stage3_valid_d = stage3_load;
      stage4_valid_d = stage3_valid_q & ~kill[stage3_thread_q];
      s5_valid_d     = stage4_valid_q & ~kill[stage4_thread_q];
    end else begin
      stage3_valid_d = stage3_valid_q & ~kill[stage3_thread_q];
      stage4_valid_d = stage4_valid_q & ~kill[stage4_thread_q];
      s5_valid_d     = s5_valid_q & ~kill[s5_thread_q];
    end
  end

  logic control_clk;

  clock_gate control_gate (
    .clk         (clk),
    .enable      (rst | ~hold | flush_valid | touch_valid_q),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // The touch is taken in the first cycle in stage 3 whatever the hold, so
  // a hit that has been answered always updates the replacement state.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      stage3_valid_q <= 1'b0;
      touch_valid_q  <= 1'b0;
      stage4_valid_q <= 1'b0;
      s5_valid_q     <= 1'b0;
    end else begin
      stage3_valid_q <= stage3_valid_d;
      touch_valid_q  <= stage3_load;
      stage4_valid_q <= stage4_valid_d;
      s5_valid_q     <= s5_valid_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: data read
  // ---------------------------------------------------------------------------

  logic stage3_clk;

  clock_gate stage3_gate (
    .clk         (clk),
    .enable      (stage2_advance | mask_capture),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_vaddr_q         <= stage2_vaddr;
    stage3_upper_q         <= stage2_upper;
    stage3_thread_q        <= stage2_thread;
    stage3_count_q         <= head_count;
    stage3_head_onehot_q   <= head_onehot;
    stage3_head_way_q      <= head_way;
    stage3_second_onehot_q <= second_onehot;
    stage3_second_way_q    <= second_way;
    stage3_masks_q         <= masks;
  end

  // Only the head way and the second way of a hit are read
  assign data_enable = {8{~hold & stage3_valid_q}} & (stage3_head_onehot_q | stage3_second_onehot_q);

  assign stage3_set         = stage3_vaddr_q[10:5];
  assign stage3_masks       = stage3_masks_q;
  assign touch_valid        = touch_valid_q;
  assign touch_set          = stage3_vaddr_q[10:5];
  assign touch_first        = stage3_head_way_q;
  assign touch_second_valid = |stage3_second_onehot_q;
  assign touch_second       = stage3_second_way_q;

  // ---------------------------------------------------------------------------
  // Stage 4: line select
  // ---------------------------------------------------------------------------

  logic stage4_clk;

  clock_gate stage4_gate (
    .clk         (clk),
    .enable      (~hold & (stage3_valid_q | debug_load)),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  // A debug read of a data way borrows the first line multiplexer
  always_ff @(posedge stage4_clk) begin
    stage4_vaddr_q         <= stage3_vaddr_q;
    stage4_upper_q         <= stage3_upper_q;
    stage4_thread_q        <= stage3_thread_q;
    stage4_count_q         <= stage3_count_q;
    stage4_head_way_q      <= stage3_head_way_q;
    stage4_mask_q          <= stage3_masks_q[8 * stage3_head_way_q +: 8];
    stage4_head_onehot_q   <= debug_load ? debug_way : stage3_head_onehot_q;
    stage4_second_onehot_q <= debug_load ? 8'h00 : stage3_second_onehot_q;
  end

  logic [255:0] second_line;

  always_comb begin
    first_line  = '0;
    second_line = '0;
    for (int way = 0; way < 8; way++) begin
      first_line  |= {256{stage4_head_onehot_q[way]}} & data_read[way];
      second_line |= {256{stage4_second_onehot_q[way]}} & data_read[way];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage-5 register
  // ---------------------------------------------------------------------------

  logic s5_clk;

  clock_gate s5_gate (
    .clk         (clk),
    .enable      (~hold & stage4_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_thread_q    <= stage4_thread_q;
    s5_upper_q     <= stage4_upper_q;
    s5_window_q    <= stage4_vaddr_q;
    s5_count_q     <= stage4_count_q;
    s5_mops_q      <= {second_line, first_line};
    s5_pred_mask_q <= stage4_mask_q;
    s5_way_q       <= stage4_head_way_q;
  end

  assign stage3_valid = stage3_valid_q;
  assign s5_valid     = s5_valid_q;
  assign s5_thread    = s5_thread_q;
  assign s5_upper     = s5_upper_q;
  assign s5_window    = s5_window_q;
  assign s5_count     = s5_count_q;
  assign s5_mops      = s5_mops_q;
  assign s5_pred_mask = s5_pred_mask_q;
  assign s5_set       = s5_window_q[10:5];
  assign s5_way       = s5_way_q;

endmodule
