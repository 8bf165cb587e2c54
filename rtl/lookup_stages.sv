// ----------------------------------------------------------------------------
// lookup_stages.sv    Skid register, tag read and compare stages
// ----------------------------------------------------------------------------

module lookup_stages (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             hold,

  // fetch port
  input  logic             fetch_valid,
  input  logic [47:2]      fetch_vaddr,
  input  logic             fetch_upper,
  input  logic             fetch_thread,
  output logic             fetch_ready,
  output logic             fetch_hit,
  output logic             fetch_miss,

  // flush, miss release and admission
  input  logic             flush_valid,
  input  logic             flush_thread,
  input  logic [1:0]       fill_end,
  input  logic             cfg_enable,
  input  logic             admit,

  // victim read of a fill, compared like a lookup
  input  logic             victim_read,
  input  logic [47:2]      victim_vaddr,
  input  logic             victim_upper,
  input  logic             victim_thread,
  input  logic [5:0]       maintenance_set,
  input  logic             mask_set_load,

  // tag and metadata macros
  input  logic [7:0][27:0] tag_read,
  input  logic [7:0][20:0] meta_read,
  output logic             lookup_enable,
  output logic [5:0]       lookup_address,

  // occupancy
  output logic             skid_valid,
  output logic             stage2_valid,

  // compare result
  output logic             stage2_advance,
  output logic             stage3_load,
  output logic [47:2]      stage2_vaddr,
  output logic             stage2_upper,
  output logic             stage2_thread,
  output logic [7:0]       head_onehot,
  output logic [2:0]       head_way,
  output logic [7:0]       second_onehot,
  output logic [2:0]       second_way,
  output logic [3:0]       head_count,
  output logic             present
);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        fetch_ready_q;
  logic        fetch_hit_q;
  logic        fetch_miss_q;
  logic        skid_valid_q;
  logic        skid_mark_q;
  logic        stage2_valid_q;
  logic        stage2_mark_q;
  logic [1:0]  outstanding_q;

  logic        fetch_ready_d;
  logic        fetch_hit_d;
  logic        fetch_miss_d;
  logic        skid_valid_d;
  logic        skid_mark_d;
  logic        stage2_valid_d;
  logic        stage2_mark_d;
  logic [1:0]  outstanding_d;

  logic [47:2] skid_vaddr_q;
  logic        skid_upper_q;
  logic        skid_thread_q;
  logic [47:2] stage2_vaddr_q;
  logic        stage2_upper_q;
  logic        stage2_thread_q;

  // ---------------------------------------------------------------------------
  // Events of the cycle
  // ---------------------------------------------------------------------------

  logic       accept;
  logic       skid_load;
  logic       issue_thread;
  logic [1:0] kill;
  logic [1:0] release_miss;
  logic [1:0] mark_now;

  assign accept    = fetch_valid & fetch_ready_q;
  assign skid_load = accept & hold;

  // Admission is closed while the skid register is full, so the two
  // sources never issue together.
  assign lookup_enable = ~hold & (skid_valid_q | accept);
  assign issue_thread  = skid_valid_q ? skid_thread_q : fetch_thread;

  // Windows still waiting when an outstanding miss ends are marked, so they
  // are cancelled as if it had lasted until their compare.
  for (genvar thread = 0; thread < 2; thread++) begin : gen_thread
    assign kill[thread]         = flush_valid & (flush_thread == 1'(thread));
    assign release_miss[thread] = fill_end[thread] | kill[thread];
    assign mark_now[thread]     = release_miss[thread] & outstanding_q[thread];
  end

  // ---------------------------------------------------------------------------
  // Macro address
  // ---------------------------------------------------------------------------

  // The fetch pins reach the macros through one 2:1 multiplexer; its select
  // is the registered fetch_ready, low whenever the skid register or a
  // maintenance access owns the macros.
  assign lookup_address = fetch_ready_q ? fetch_vaddr[10:5]
                        : skid_valid_q  ? skid_vaddr_q[10:5]
                        :                 maintenance_set;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  logic [7:0]      match;
  logic [7:0][7:0] second_decode;
  logic            cancel;
  logic            hit;
  logic            respond;

  for (genvar way = 0; way < 8; way++) begin : gen_compare
    logic [3:0] state;
    logic       head_line;
    logic       two_line_head;
    logic       address_equal;

    assign state         = meta_read[way][6:3];
    assign head_line     = state[3] ? (state[2:0] == 3'd0) : (state[2:0] != 3'd0);
    assign two_line_head = state[3] ? (state[2:0] == 3'd0) : (state[2] & (state[1:0] != 2'd0));

    assign address_equal = (tag_read[way]         == stage2_vaddr_q[38:11])
                         & (meta_read[way][20:12] == stage2_vaddr_q[47:39])
                         & (meta_read[way][11]    == stage2_upper_q)
                         & (meta_read[way][10:8]  == stage2_vaddr_q[4:2])
                         & (meta_read[way][7]     == stage2_thread_q);

    assign match[way]         = address_equal & head_line;
    assign second_decode[way] = two_line_head ? 8'(1) << meta_read[way][2:0] : 8'h00;
  end

  always_comb begin
    head_way      = '0;
    head_count    = '0;
    second_way    = '0;
    second_onehot = '0;
    for (int way = 0; way < 8; way++) begin
      head_way      |= match[way] ? 3'(way) : 3'd0;
      head_count    |= match[way] ? meta_read[way][6:3] : 4'd0;
      second_way    |= match[way] ? meta_read[way][2:0] : 3'd0;
      second_onehot |= match[way] ? second_decode[way] : 8'h00;
    end
  end

  assign head_onehot = match;
  assign present     = |match;

  assign cancel  = stage2_mark_q | outstanding_q[stage2_thread_q];
  assign hit     = present & cfg_enable & ~cancel;
  assign respond = stage2_valid_q & ~hold & ~kill[stage2_thread_q];

  assign stage2_advance = stage2_valid_q & ~hold;
  assign stage3_load    = respond & hit;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  always_comb begin
    fetch_ready_d = admit & ~hold;
    fetch_hit_d   = respond & hit;
    fetch_miss_d  = respond & ~hit;

    if (skid_load) begin
      skid_valid_d = ~kill[fetch_thread];
      skid_mark_d  = mark_now[fetch_thread];
    end else begin
      skid_valid_d = skid_valid_q & hold & ~kill[skid_thread_q];
      skid_mark_d  = skid_mark_q | mark_now[skid_thread_q];
    end

    if (~hold) begin
      stage2_valid_d = lookup_enable & ~kill[issue_thread];
      stage2_mark_d  = (skid_valid_q & skid_mark_q) | mark_now[issue_thread];
    end else begin
      stage2_valid_d = stage2_valid_q & ~kill[stage2_thread_q];
      stage2_mark_d  = stage2_mark_q | mark_now[stage2_thread_q];
    end

    // Every miss response, cancelled ones included, makes the miss
    // outstanding, and that wins over a release in the same cycle.
    for (int thread = 0; thread < 2; thread++)
      outstanding_d[thread] = (fetch_miss_d & (stage2_thread_q == 1'(thread)))
                            | (outstanding_q[thread] & ~release_miss[thread]);
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic control_enable;
  logic control_clk;

  assign control_enable = rst | ~hold | flush_valid | (|fill_end)
                        | fetch_ready_q | fetch_hit_q | fetch_miss_q;

  clock_gate control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      fetch_ready_q  <= 1'b0;
      fetch_hit_q    <= 1'b0;
      fetch_miss_q   <= 1'b0;
      skid_valid_q   <= 1'b0;
      skid_mark_q    <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_mark_q  <= 1'b0;
      outstanding_q  <= '0;
    end else begin
      fetch_ready_q  <= fetch_ready_d;
      fetch_hit_q    <= fetch_hit_d;
      fetch_miss_q   <= fetch_miss_d;
      skid_valid_q   <= skid_valid_d;
      skid_mark_q    <= skid_mark_d;
      stage2_valid_q <= stage2_valid_d;
      stage2_mark_q  <= stage2_mark_d;
      outstanding_q  <= outstanding_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------

  logic skid_clk;

  clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_vaddr_q  <= fetch_vaddr;
    skid_upper_q  <= fetch_upper;
    skid_thread_q <= fetch_thread;
  end

  // ---------------------------------------------------------------------------
  // Compare stage register
  // ---------------------------------------------------------------------------

  logic stage2_clk;

  clock_gate stage2_gate (
    .clk         (clk),
    .enable      (lookup_enable | victim_read | mask_set_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (victim_read) begin
      stage2_vaddr_q  <= victim_vaddr;
      stage2_upper_q  <= victim_upper;
      stage2_thread_q <= victim_thread;
    end else if (skid_valid_q) begin
      stage2_vaddr_q  <= skid_vaddr_q;
      stage2_upper_q  <= skid_upper_q;
      stage2_thread_q <= skid_thread_q;
    end else begin
      stage2_vaddr_q  <= fetch_vaddr;
      stage2_upper_q  <= fetch_upper;
      stage2_thread_q <= fetch_thread;
    end
    if (mask_set_load)
      stage2_vaddr_q[10:5] <= maintenance_set;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign fetch_ready   = fetch_ready_q;
  assign fetch_hit     = fetch_hit_q;
  assign fetch_miss    = fetch_miss_q;
  assign skid_valid    = skid_valid_q;
  assign stage2_valid  = stage2_valid_q;
  assign stage2_vaddr  = stage2_vaddr_q;
  assign stage2_upper  = stage2_upper_q;
  assign stage2_thread = stage2_thread_q;

endmodule
