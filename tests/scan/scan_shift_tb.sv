// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of all scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS      = 29;
  localparam int    CORE_CHAINS = 28;
  localparam int    MAX_LENGTH  = 1024;
  localparam int    MAX_CYCLES  = 2 * MAX_LENGTH + 16;
  localparam real   HALF_PERIOD = 5.0;

  // ----------------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------------

  logic          clk;
  logic          hclk;
  logic          rst_n;
  logic          ahb_hresetn;
  logic          scan_en;
  logic [28:0]   scan_in;
  wire  [28:0]   scan_out;

  logic          ahb_hready;
  logic          ahb_hsel;
  logic          ahb_hwrite;
  logic [11:0]   ahb_haddr;
  logic [2:0]    ahb_hsize;
  logic [1:0]    ahb_htrans;
  logic [31:0]   ahb_hwdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;

  logic          fetch_thread;
  logic          fetch_upper;
  logic          fetch_valid;
  logic [47:2]   fetch_vaddr;
  wire           fetch_hit;
  wire           fetch_miss;
  wire           fetch_ready;

  logic          fill_last;
  logic          fill_thread;
  logic          fill_uncacheable;
  logic          fill_upper;
  logic          fill_valid;
  logic [3:0]    fill_count;
  logic [511:0]  fill_mop;
  logic [47:2]   fill_vaddr;
  wire           fill_ready;

  logic          flush_invalidate;
  logic          flush_thread;
  logic          flush_valid;

  logic          l2fill_in_valid;
  logic [558:0]  l2fill_in_data;
  wire           l2fill_out_valid;
  wire  [558:0]  l2fill_out_data;

  logic          rename_ready;
  wire  [1023:0] rename_uop;
  wire  [7:0]    rename_valid;

  macro_op_cache dut (.*);

  // ----------------------------------------------------------------------------
  // Clocks and static inputs
  // ----------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HALF_PERIOD) hclk = ~hclk;
  end

  initial begin
    rst_n            = 1'b1;
    ahb_hresetn      = 1'b1;
    scan_en          = 1'b1;
    ahb_hready       = 1'b1;
    ahb_hsel         = 1'b0;
    ahb_hwrite       = 1'b0;
    ahb_haddr        = '0;
    ahb_hsize        = '0;
    ahb_htrans       = '0;
    ahb_hwdata       = '0;
    fetch_thread     = 1'b0;
    fetch_upper      = 1'b0;
    fetch_valid      = 1'b0;
    fetch_vaddr      = '0;
    fill_last        = 1'b0;
    fill_thread      = 1'b0;
    fill_uncacheable = 1'b0;
    fill_upper       = 1'b0;
    fill_valid       = 1'b0;
    fill_count       = '0;
    fill_mop         = '0;
    fill_vaddr       = '0;
    flush_invalidate = 1'b0;
    flush_thread     = 1'b0;
    flush_valid      = 1'b0;
    l2fill_in_valid  = 1'b0;
    l2fill_in_data   = '0;
    rename_ready     = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Expected lengths and patterns
  // ----------------------------------------------------------------------------

  int   lengths [CHAINS];
  int   pattern_length;
  int   cycles;
  logic pattern  [CHAINS][MAX_LENGTH + 8];
  logic observed [CHAINS][MAX_CYCLES + 1];

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int longest;
    logic [31:0] state;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no usable +length%0d", chain);
        $fatal(1, "chain lengths missing");
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    pattern_length = longest + 8;
    cycles         = longest + pattern_length;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0407 + 1);
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        state                     = next_random(state);
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Bit k of a pattern is driven after falling edge k and taken by rising
  // edge k + 1; a chain of n flops shows it after rising edge k + n.
  task automatic shift(input int first, input int last, ref logic clock);
    for (int chain = first; chain <= last; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clock);
      for (int chain = first; chain <= last; chain++) begin
        observed[chain][edge_count] = scan_out[chain];
        scan_in[chain] = edge_count < pattern_length ? pattern[chain][edge_count] : 1'b0;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------------

  // Each scan flop has only an inverting output, so an odd chain inverts.
  function automatic bit pattern_back(int chain, int delay, logic invert);
    for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
      if (delay + bit_index > cycles)
        break;
      if (observed[chain][delay + bit_index] !== (pattern[chain][bit_index] ^ invert))
        return 0;
    end
    return 1;
  endfunction

  function automatic string seen_delay(int chain);
    for (int delay = 1; delay <= cycles - 8; delay++) begin
      if (pattern_back(chain, delay, 1'b0))
        return $sformatf("pattern seen after %0d edges, true", delay);
      if (pattern_back(chain, delay, 1'b1))
        return $sformatf("pattern seen after %0d edges, inverted", delay);
    end
    return "pattern not seen at any delay";
  endfunction

  initial begin
    int failures;
    int unknowns;
    logic invert;

    #1;
    fork
      shift(0, CORE_CHAINS - 1, clk);
      shift(CORE_CHAINS, CHAINS - 1, hclk);
    join

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert   = lengths[chain] % 2;
      unknowns = 0;
      for (int edge_count = lengths[chain]; edge_count < lengths[chain] + pattern_length; edge_count++)
        if ($isunknown(observed[chain][edge_count]))
          unknowns++;
      if (unknowns > 0) begin
        $display("SCAN FAIL chain %0d: %0d unknown bits at scan_out after the flush-in of %0d flops",
                 chain, unknowns, lengths[chain]);
        failures++;
      end
      else if (!pattern_back(chain, lengths[chain], invert)) begin
        $display("SCAN FAIL chain %0d: expected %0d flops (%s), %s", chain, lengths[chain],
                 invert ? "inverted" : "true", seen_delay(chain));
        failures++;
      end
      else begin
        $display("scan chain %0d: %0d flops, %0d bits back %s", chain, lengths[chain],
                 pattern_length, invert ? "inverted" : "true");
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d-bit patterns, %0d shift cycles", CHAINS, pattern_length, cycles);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
