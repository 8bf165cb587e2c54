// ----------------------------------------------------------------------------
// icg_cell.sv    Behavioural clock gate cell for the project's own simulations
// ----------------------------------------------------------------------------

// The sign-off command builds its own model of this kit cell from Liberty;
// this one serves the simulator and Verilator runs outside it.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
