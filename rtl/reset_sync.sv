// ----------------------------------------------------------------------------
// reset_sync.sv    Core reset synchronizer, active-high output
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
