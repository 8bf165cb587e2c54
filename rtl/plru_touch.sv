// ----------------------------------------------------------------------------
// plru_touch.sv    Points a set's replacement tree away from a way
// ----------------------------------------------------------------------------

// Node 0 splits ways 0-3 from 4-7, nodes 1 and 2 split the pairs of each
// half, nodes 3 to 6 split the ways of pairs 0-1, 2-3, 4-5 and 6-7. A bit
// names the side to replace next, 0 being the lower ways.
module plru_touch (
  input  logic [6:0] bits,
  input  logic       enable,
  input  logic [2:0] way,
  output logic [6:0] touched
);

  always_comb begin
    touched = bits;
    if (enable) begin
      touched[0] = ~way[2];
      if (way[2])
        touched[2] = ~way[1];
      else
        touched[1] = ~way[1];
      touched[3 + way[2:1]] = ~way[0];
    end
  end

endmodule
