// ----------------------------------------------------------------------------
// predictor.sv    Crack mask predictor, one mask per set and way
// ----------------------------------------------------------------------------

module predictor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // read of a whole set, way w in [8w+7:8w]
  input  logic [5:0]  read_set,
  output logic [63:0] read_masks,

  // training from dispatch
  input  logic        train_valid,
  input  logic [5:0]  train_set,
  input  logic [2:0]  train_way,
  input  logic [7:0]  train_mask,

  // fill of a new head, and clear of every mask
  input  logic        fill_clear,
  input  logic [5:0]  fill_set,
  input  logic [2:0]  fill_way,
  input  logic        clear_all
);

  logic [7:0] masks [64][8];

  for (genvar set = 0; set < 64; set++) begin : gen_set
    for (genvar way = 0; way < 8; way++) begin : gen_way
      logic       train_hit;
      logic       fill_hit;
      logic       enable;
      logic       gated_clk;
      logic [7:0] mask_q;

      assign train_hit = train_valid & (train_set == set) & (train_way == way);
      assign fill_hit  = fill_clear & (fill_set == set) & (fill_way == way);
      assign enable    = rst | clear_all | train_hit | fill_hit;

      clock_gate gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // Fill clear, then training, then the global clear: the last wins
      always_ff @(posedge gated_clk) begin
        if (rst | clear_all | ~train_hit)
          mask_q <= '0;
        else
          mask_q <= train_mask;
      end

      assign masks[set][way] = mask_q;
    end
  end

  for (genvar way = 0; way < 8; way++) begin : gen_read
    assign read_masks[8 * way +: 8] = masks[read_set][way];
  end

endmodule
