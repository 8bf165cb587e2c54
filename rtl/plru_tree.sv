// ----------------------------------------------------------------------------
// plru_tree.sv    Tree pseudo-LRU state, seven bits for each of 64 sets
// ----------------------------------------------------------------------------

module plru_tree (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // hit touch, head way first
  input  logic       touch_valid,
  input  logic [5:0] touch_set,
  input  logic [2:0] touch_first,
  input  logic       touch_second_valid,
  input  logic [2:0] touch_second,

  // fill update and victim read
  input  logic       load_valid,
  input  logic [5:0] load_set,
  input  logic [6:0] load_bits,
  output logic [6:0] read_bits
);

  logic [6:0] set_bits [64];
  logic [5:0] access_set;
  logic [6:0] after_first;
  logic [6:0] after_second;
  logic [6:0] write_bits;
  logic       write_valid;

  // ---------------------------------------------------------------------------
  // Read and touch
  // ---------------------------------------------------------------------------

  // A fill reads and loads only while no hit is in the data read stage, so
  // one read port serves both.
  assign access_set = touch_valid ? touch_set : load_set;
  assign read_bits  = set_bits[access_set];

  plru_touch first_touch (
    .bits    (read_bits),
    .enable  (1'b1),
    .way     (touch_first),
    .touched (after_first)
  );

  plru_touch second_touch (
    .bits    (after_first),
    .enable  (touch_second_valid),
    .way     (touch_second),
    .touched (after_second)
  );

  assign write_bits  = touch_valid ? after_second : load_bits;
  assign write_valid = touch_valid | load_valid;

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per set
  // ---------------------------------------------------------------------------

  for (genvar set = 0; set < 64; set++) begin : gen_set
    logic       enable;
    logic       gated_clk;
    logic [6:0] bits_q;

    assign enable = rst | (write_valid & (access_set == set));

    clock_gate gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst)
        bits_q <= '0;
      else
        bits_q <= write_bits;
    end

    assign set_bits[set] = bits_q;
  end

endmodule
