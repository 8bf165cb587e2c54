// ----------------------------------------------------------------------------
// queue_entry.sv    One micro-op queue entry with its clock gate
// ----------------------------------------------------------------------------

module queue_entry (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write,
  input  logic [127:0] write_uop,
  input  logic         write_valid,
  input  logic         flush_valid,
  input  logic         flush_thread,
  output logic [127:0] uop,
  output logic         valid
);

  localparam int THREAD_BIT = 115;

  logic entry_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    uop <= write_uop;
  end

  // A flushed entry stays in the queue as a hole.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (write) begin
      valid <= write_valid;
    end else if (flush_valid && uop[THREAD_BIT] == flush_thread) begin
      valid <= 1'b0;
    end
  end

endmodule
