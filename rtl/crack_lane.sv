// ----------------------------------------------------------------------------
// crack_lane.sv    One macro-op into the fields of its micro-ops
// ----------------------------------------------------------------------------

module crack_lane (
  input  logic [63:0] mop,
  input  logic [2:0]  index,
  input  logic        last,

  // fields shared by both micro-ops
  output logic [7:0]  opcode,
  output logic        cracked,
  output logic        fused,
  output logic [2:0]  offset,
  output logic [26:0] immediate,

  // first micro-op
  output logic        first_end,
  output logic [6:0]  first_dst,
  output logic [5:0]  first_src0,
  output logic [6:0]  first_src1,
  output logic [6:0]  first_src2,

  // second micro-op, when cracked
  output logic        second_end,
  output logic [5:0]  second_dst,
  output logic [5:0]  second_src1,
  output logic [5:0]  second_src2
);

  localparam logic [6:0] NO_REGISTER = 7'd127;

  logic [6:0] temporary;

  assign opcode    = mop[63:56];
  assign cracked   = mop[55];
  assign fused     = mop[54];
  assign offset    = mop[53:51];
  assign immediate = mop[26:0];
  assign temporary = {4'b1000, index};

  // first micro-op writes the crack temporary
  assign first_end  = last & ~cracked;
  assign first_dst  = cracked ? temporary : {1'b0, mop[50:45]};
  assign first_src0 = mop[44:39];
  assign first_src1 = cracked ? NO_REGISTER : {1'b0, mop[38:33]};
  assign first_src2 = cracked ? NO_REGISTER : {1'b0, mop[32:27]};

  // second micro-op reads it
  assign second_end  = last;
  assign second_dst  = mop[50:45];
  assign second_src1 = mop[38:33];
  assign second_src2 = mop[32:27];

endmodule
