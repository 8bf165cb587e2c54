// ----------------------------------------------------------------------------
// dispatch_crossbar.sv    Sixteen crack slots onto eight write ports
// ----------------------------------------------------------------------------

module dispatch_crossbar (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           select_load,
  input  logic [71:0]    select_next,
  input  logic [2047:0]  slots,
  output logic [1023:0]  ports
);

  logic        select_clk;
  logic [71:0] select_q;

  // select register
  clock_gate u_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= select_next;
  end

  // Candidate k of port p is slot p+k for k <= p (first beat) and slot k+7
  // otherwise (second beat); the selects are one-hot.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ports[128*p +: 128] = '0;
      for (int k = 0; k < 9; k++) begin
        ports[128*p +: 128] = ports[128*p +: 128] | ({128{select_q[9*p + k]}} & slots[128*((k <= p) ? p + k : k + 7) +: 128]);
      end
    end
  end

endmodule
