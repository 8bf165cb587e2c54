// ----------------------------------------------------------------------------
// dispatch_select.sv    Crossbar selects from a crack mask
// ----------------------------------------------------------------------------

module dispatch_select (
  input  logic [7:0]  mask,
  input  logic [7:0]  present,
  input  logic        beat,
  output logic [71:0] select
);

  // Slot 2m+j holds micro-op j of macro-op m and can only land on window
  // positions m+j to 2m+j. Port p therefore has nine candidates: slots p
  // to 2p in the first beat and p+8 to 15 in the second. Bit 9p+k selects
  // candidate k of port p.

  // one-hot count of cracking macro-ops ahead of macro-op m
  logic [7:0] ahead [8];

  always_comb begin
    ahead[0] = 8'd1;
    for (int m = 1; m < 8; m++) begin
      ahead[m] = mask[m-1] ? {ahead[m-1][6:0], 1'b0} : ahead[m-1];
    end
  end

  // Micro-op j of macro-op m sits at window position m + j + ahead; port p
  // of beat b takes position 8b+p.
  function automatic logic ahead_is(input logic [7:0] count, input int value);
    ahead_is = (value >= 0 && value < 8) ? count[value] : 1'b0;
  endfunction

  for (genvar p = 0; p < 8; p++) begin : g_port
    for (genvar k = 0; k < 9; k++) begin : g_candidate
      localparam int SLOT = (k <= p) ? p + k : k + 7;
      localparam int M    = SLOT / 2;
      localparam int J    = SLOT % 2;

      logic exists;
      logic first_beat;
      logic second_beat;

      assign exists      = (J == 0) ? present[M] : mask[M];
      assign first_beat  = ahead_is(ahead[M], p - M - J);
      assign second_beat = ahead_is(ahead[M], p + 8 - M - J);

      assign select[9*p + k] = exists & (beat ? second_beat : first_beat);
    end
  end

endmodule
