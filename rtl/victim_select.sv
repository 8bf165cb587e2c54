// ----------------------------------------------------------------------------
// victim_select.sv    Chooses the ways a filled window replaces
// ----------------------------------------------------------------------------

module victim_select (
  input  logic [7:0] eligible,
  input  logic [7:0] invalid,
  input  logic [6:0] plru_bits,
  input  logic       two_lines,
  output logic [7:0] first_onehot,
  output logic [2:0] first_way,
  output logic [7:0] second_onehot,
  output logic [2:0] second_way,
  output logic       enough,
  output logic [6:0] updated_bits
);

  // ---------------------------------------------------------------------------
  // Common functions
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] lowest_way(input logic [7:0] mask);
    lowest_way = '0;
    for (int way = 7; way >= 0; way--)
      if (mask[way])
        lowest_way = 3'(way);
  endfunction

  // Walk from node 0 and take the side a bit names, unless that side holds
  // no way of the mask.
  function automatic logic [2:0] tree_walk(input logic [6:0] bits, input logic [7:0] mask);
    logic upper;
    logic left_pair;
    logic right_pair;
    logic [3:0] leaf;
    upper      = bits[0] ? |mask[7:4] : ~|mask[3:0];
    left_pair  = bits[1] ? |mask[3:2] : ~|mask[1:0];
    right_pair = bits[2] ? |mask[7:6] : ~|mask[5:4];
    for (int pair = 0; pair < 4; pair++)
      leaf[pair] = bits[3 + pair] ? mask[2 * pair + 1] : ~mask[2 * pair];
    tree_walk[2] = upper;
    tree_walk[1] = upper ? right_pair : left_pair;
    tree_walk[0] = leaf[tree_walk[2:1]];
  endfunction

  // ---------------------------------------------------------------------------
  // First victim
  // ---------------------------------------------------------------------------

  logic [7:0] free;
  logic [6:0] after_first;
  logic [7:0] rest;
  logic [7:0] rest_free;

  assign free = eligible & invalid;

  assign first_way    = |free ? lowest_way(free) : tree_walk(plru_bits, eligible);
  assign first_onehot = 8'(1) << first_way;

  plru_touch first_touch (
    .bits    (plru_bits),
    .enable  (1'b1),
    .way     (first_way),
    .touched (after_first)
  );

  // ---------------------------------------------------------------------------
  // Second victim, first excluded
  // ---------------------------------------------------------------------------

  assign rest      = eligible & ~first_onehot;
  assign rest_free = free & ~first_onehot;

  assign second_way    = |rest_free ? lowest_way(rest_free) : tree_walk(after_first, rest);
  assign second_onehot = two_lines ? 8'(1) << second_way : 8'h00;

  assign enough = two_lines ? |rest : |eligible;

  plru_touch second_touch (
    .bits    (after_first),
    .enable  (two_lines),
    .way     (second_way),
    .touched (updated_bits)
  );

endmodule
