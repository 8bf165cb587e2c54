// ----------------------------------------------------------------------------
// sync_2ff.sv    Two-flop level synchronizer
// ----------------------------------------------------------------------------

// No reset: either side may be reset alone, and the stages must keep
// following the other side's level. The first stage is named stage1_q so
// that scan insertion can leave it out.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
