// ----------------------------------------------------------------------------
// passthrough.sv    Two-stage pipeline of the L2 fill bus
// ----------------------------------------------------------------------------

module passthrough #(
  parameter int WIDTH = 559
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             stage_a_valid;
  logic [WIDTH-1:0] stage_a_data;
  logic             stage_a_clk;
  logic             stage_b_valid;
  logic [WIDTH-1:0] stage_b_data;
  logic             stage_b_clk;

  // ----------------------------------------------------------------------------
  // Stage A
  // ----------------------------------------------------------------------------

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge clk) begin
    stage_a_valid <= in_valid & ~rst;
  end

  always_ff @(posedge stage_a_clk) begin
    stage_a_data <= in_data;
  end

  // ----------------------------------------------------------------------------
  // Stage B
  // ----------------------------------------------------------------------------

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (stage_a_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge clk) begin
    stage_b_valid <= stage_a_valid & ~rst;
  end

  always_ff @(posedge stage_b_clk) begin
    stage_b_data <= stage_a_data;
  end

  assign out_valid = stage_b_valid;
  assign out_data  = stage_b_data;

endmodule
