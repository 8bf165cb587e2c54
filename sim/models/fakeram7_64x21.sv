// ----------------------------------------------------------------------------
// fakeram7_64x21.sv    Behavioural model of the 64x21 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [20:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [20:0] words [64];

  // Read before write; the output keeps its word while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end
  end

endmodule
