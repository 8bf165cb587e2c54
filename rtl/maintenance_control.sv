// ----------------------------------------------------------------------------
// maintenance_control.sv    Walks, fill victim read and write, debug reads
// ----------------------------------------------------------------------------

module maintenance_control (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              hold,

  // pipeline occupancy
  input  logic              fetch_ready,
  input  logic              skid_valid,
  input  logic              stage2_valid,
  input  logic              stage3_valid,

  // configuration and flush
  input  logic              invalidate,
  input  logic              cfg_enable,
  input  logic [7:0]        cfg_way_lock,
  input  logic              cfg_arrived,

  // assembled window
  input  logic              window_pending,
  input  logic              window_stop,
  input  logic [47:39]      window_high,
  input  logic [5:0]        window_set,
  input  logic [4:2]        window_offset,
  input  logic              window_upper,
  input  logic              window_thread,
  input  logic [3:0]        window_count,
  output logic              window_finish,

  // macro outputs, and the compare of the victim read
  input  logic              present,
  input  logic [7:0][27:0]  tag_read,
  input  logic [7:0][20:0]  meta_read,
  input  logic [255:0]      first_line,
  input  logic [5:0]        stage2_set,
  input  logic [7:0][7:0]   stage3_masks,

  // replacement state and predictor
  input  logic [6:0]        plru_bits,
  output logic              plru_load,
  output logic [6:0]        plru_load_bits,
  output logic              predictor_clear,
  output logic [2:0]        predictor_clear_way,

  // macro access
  output logic              victim_read,
  output logic              mask_set_load,
  output logic              mask_capture,
  output logic [5:0]        maintenance_set,
  output logic [7:0]        tag_enable,
  output logic              tag_write,
  output logic [7:0]        meta_enable,
  output logic              meta_write,
  output logic [7:0][20:0]  meta_write_data,
  output logic [7:0]        data_enable,
  output logic              data_write,
  output logic [7:0]        data_second,

  // admission
  output logic              admit,
  output logic              fill_allowed,
  output logic              walk_done,

  // debug read
  input  logic              dbg_request,
  input  logic [13:0]       dbg_address,
  output logic              debug_line_load,
  output logic [7:0]        debug_line_way,
  output logic              dbg_done,
  output logic [31:0]       dbg_data
);

  typedef enum logic [1:0] {
    FILL_IDLE    = 2'd0,
    FILL_COMPARE = 2'd1,
    FILL_SELECT  = 2'd2,
    FILL_WRITE   = 2'd3
  } fill_phase_t;

  localparam logic [1:0] ARRAY_TAG  = 2'd0;
  localparam logic [1:0] ARRAY_META = 2'd1;
  localparam logic [1:0] ARRAY_DATA = 2'd2;
  localparam logic [1:0] ARRAY_MASK = 2'd3;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  fill_phase_t fill_phase_q;
  logic        walk_active_q;
  logic [5:0]  walk_count_q;
  logic        walk_done_q;
  logic        debug_pending_q;
  logic        debug_capture_q;
  logic        dbg_done_q;

  fill_phase_t fill_phase_d;
  logic        walk_active_d;
  logic [5:0]  walk_count_d;
  logic        walk_done_d;
  logic        debug_pending_d;

  logic [13:0] debug_address_q;
  logic [31:0] dbg_data_q;

  logic            present_q;
  logic [7:0]      eligible_q;
  logic [7:0]      invalid_q;
  logic [7:0][7:0] partner_q;
  logic [6:0]      plru_q;

  logic [7:0]      first_onehot_q;
  logic [2:0]      first_way_q;
  logic [7:0]      second_onehot_q;
  logic [2:0]      second_way_q;
  logic [6:0]      updated_bits_q;

  // ---------------------------------------------------------------------------
  // Selection and slot
  // ---------------------------------------------------------------------------

  logic       fill_read_select;
  logic       fill_write_select;
  logic       debug_select;
  logic       request;
  logic       slot_free;
  logic       go;
  logic       walk_step;
  logic       walk_last;
  logic       fill_read;
  logic       fill_write;
  logic       debug_issue;
  logic       mask_set_ready;
  logic [1:0] debug_array;
  logic [7:0] debug_way;

  // Walk first, then fill, then debug read. A fill keeps the slot from its
  // victim read to its write.
  assign fill_read_select  = ~walk_active_q & window_pending & (fill_phase_q == FILL_IDLE);
  assign fill_write_select = ~walk_active_q & (fill_phase_q == FILL_WRITE);
  assign debug_select      = ~walk_active_q & ~window_pending & debug_pending_q;
  assign request           = walk_active_q | fill_read_select | fill_write_select | debug_select;

  // Admission is closed before any access, so with fetch_ready low and the
  // skid register empty no lookup can issue a tag read in this cycle.
  assign slot_free = ~rst & ~hold & ~fetch_ready & ~skid_valid & ~stage2_valid & ~stage3_valid;
  assign go        = request & slot_free;

  assign walk_step   = go & walk_active_q;
  assign walk_last   = walk_step & (walk_count_q == 6'd63);
  assign fill_read   = go & fill_read_select;
  assign fill_write  = go & fill_write_select;
  assign debug_issue = go & debug_select & ((debug_array != ARRAY_MASK) | mask_set_ready);

  assign debug_array = debug_address_q[13:12];
  assign debug_way   = 8'(1) << debug_address_q[11:9];

  // ---------------------------------------------------------------------------
  // Victim choice
  // ---------------------------------------------------------------------------

  logic       two_lines;
  logic [7:0] first_onehot;
  logic [2:0] first_way;
  logic [7:0] second_onehot;
  logic [2:0] second_way;
  logic       enough;
  logic [6:0] updated_bits;
  logic       drop;

  assign two_lines = window_count > 4'd4;

  victim_select victims (
    .eligible      (eligible_q),
    .invalid       (invalid_q),
    .plru_bits     (plru_q),
    .two_lines     (two_lines),
    .first_onehot  (first_onehot),
    .first_way     (first_way),
    .second_onehot (second_onehot),
    .second_way    (second_way),
    .enough        (enough),
    .updated_bits  (updated_bits)
  );

  assign drop = present_q | ~enough | ~cfg_enable;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  always_comb begin
    walk_active_d = invalidate | (walk_active_q & ~walk_last);
    walk_count_d  = invalidate ? 6'd0 : walk_count_q + 6'(walk_step);
    walk_done_d   = walk_done_q | walk_last;

    debug_pending_d = dbg_request | (debug_pending_q & ~debug_issue);

    fill_phase_d = fill_phase_q;
    case (fill_phase_q)
      FILL_IDLE:    if (fill_read)  fill_phase_d = FILL_COMPARE;
      FILL_COMPARE:                 fill_phase_d = FILL_SELECT;
      FILL_SELECT:                  fill_phase_d = drop ? FILL_IDLE : FILL_WRITE;
      FILL_WRITE:   if (fill_write) fill_phase_d = FILL_IDLE;
    endcase
    if (invalidate)
      fill_phase_d = FILL_IDLE;
  end

  assign window_finish = ((fill_phase_q == FILL_SELECT) & drop) | fill_write;

  assign fill_allowed = walk_done_d & ~walk_active_d & cfg_arrived;
  assign admit        = fill_allowed & ~window_stop & ~debug_pending_d;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic control_enable;
  logic control_clk;

  assign control_enable = rst | invalidate | walk_active_q | window_pending | (fill_phase_q != FILL_IDLE)
                        | dbg_request | debug_pending_q | debug_capture_q | dbg_done_q;

  clock_gate control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Reset starts the walk that clears every metadata word
  always_ff @(posedge control_clk) begin
    if (rst) begin
      fill_phase_q    <= FILL_IDLE;
      walk_active_q   <= 1'b1;
      walk_count_q    <= '0;
      walk_done_q     <= 1'b0;
      debug_pending_q <= 1'b0;
      debug_capture_q <= 1'b0;
      dbg_done_q      <= 1'b0;
    end else begin
      fill_phase_q    <= fill_phase_d;
      walk_active_q   <= walk_active_d;
      walk_count_q    <= walk_count_d;
      walk_done_q     <= walk_done_d;
      debug_pending_q <= debug_pending_d;
      debug_capture_q <= debug_issue;
      dbg_done_q      <= debug_capture_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Victim read result
  // ---------------------------------------------------------------------------

  logic            compare_clk;
  logic [7:0]      eligible;
  logic [7:0]      invalid;
  logic [7:0][7:0] partner;

  // Decoded beside the compare, in the cycle after the victim read
  for (genvar way = 0; way < 8; way++) begin : gen_state
    logic [3:0] state;
    logic [2:0] pointer;
    logic       valid_line;
    logic       two_line;

    assign state      = meta_read[way][6:3];
    assign pointer    = meta_read[way][2:0];
    assign valid_line = (state != 4'd0) & (state <= 4'd9);
    assign two_line   = (state >= 4'd5) & (state <= 4'd9);

    assign invalid[way]  = ~valid_line;
    assign partner[way]  = two_line ? 8'(1) << pointer : 8'h00;
    assign eligible[way] = ~cfg_way_lock[way] & ~(two_line & cfg_way_lock[pointer]);
  end

  clock_gate compare_gate (
    .clk         (clk),
    .enable      (fill_phase_q == FILL_COMPARE),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    present_q  <= present;
    eligible_q <= eligible;
    invalid_q  <= invalid;
    partner_q  <= partner;
    plru_q     <= plru_bits;
  end

  // ---------------------------------------------------------------------------
  // Victims
  // ---------------------------------------------------------------------------

  logic select_clk;

  clock_gate select_gate (
    .clk         (clk),
    .enable      (fill_phase_q == FILL_SELECT),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    first_onehot_q  <= first_onehot;
    first_way_q     <= first_way;
    second_onehot_q <= second_onehot;
    second_way_q    <= second_way;
    updated_bits_q  <= updated_bits;
  end

  // ---------------------------------------------------------------------------
  // Macro access
  // ---------------------------------------------------------------------------

  logic [7:0]  write_lines;
  logic [7:0]  evicted;
  logic [20:0] head_word;
  logic [20:0] second_word;

  assign write_lines = first_onehot_q | second_onehot_q;

  // The other line of each two-line window a victim held is invalidated.
  // This is decoded in the write cycle to keep it off the victim choice.
  always_comb begin
    evicted = '0;
    for (int way = 0; way < 8; way++)
      evicted |= write_lines[way] ? partner_q[way] : 8'h00;
    evicted &= ~write_lines;
  end

  assign maintenance_set = walk_active_q ? walk_count_q
                         : debug_select  ? debug_address_q[8:3]
                         :                 window_set;

  assign tag_enable  = {8{fill_read}}
                     | ({8{fill_write}} & write_lines)
                     | ({8{debug_issue & (debug_array == ARRAY_TAG)}} & debug_way);
  assign meta_enable = {8{walk_step | fill_read}}
                     | ({8{fill_write}} & (write_lines | evicted))
                     | ({8{debug_issue & (debug_array == ARRAY_META)}} & debug_way);
  assign data_enable = ({8{fill_write}} & write_lines)
                     | ({8{debug_issue & (debug_array == ARRAY_DATA)}} & debug_way);

  assign tag_write  = fill_write;
  assign meta_write = walk_step | fill_write;
  assign data_write = fill_write;

  assign head_word   = {window_high, window_upper, window_offset, window_thread,
                        window_count, two_lines ? second_way_q : 3'd0};
  assign second_word = {window_high, window_upper, window_offset, window_thread,
                        4'd9, first_way_q};

  // Walk steps and evictions write the whole word as zero
  for (genvar way = 0; way < 8; way++) begin : gen_meta_word
    assign meta_write_data[way] = ({21{fill_write_select & first_onehot_q[way]}} & head_word)
                                | ({21{fill_write_select & second_onehot_q[way]}} & second_word);
  end

  assign data_second = second_onehot_q;

  assign victim_read         = fill_read;
  assign plru_load           = fill_write;
  assign plru_load_bits      = updated_bits_q;
  assign predictor_clear     = fill_write;
  assign predictor_clear_way = first_way_q;

  // ---------------------------------------------------------------------------
  // Debug read
  // ---------------------------------------------------------------------------

  logic address_clk;

  clock_gate address_gate (
    .clk         (clk),
    .enable      (dbg_request),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk)
    debug_address_q <= dbg_address;

  assign debug_line_load = debug_issue & (debug_array == ARRAY_DATA);
  assign debug_line_way  = debug_way;

  // A mask read first puts its set on stage 2's index, which addresses the
  // predictor's read port, and issues only once the index holds it. Stage 3
  // then takes the set's eight masks, so the way select starts from a
  // register and stays off the lookup's mask path.
  assign mask_set_load  = debug_pending_q & (debug_array == ARRAY_MASK) & ~walk_active_q & ~window_pending
                        & ~fetch_ready & ~skid_valid & ~stage2_valid;
  assign mask_set_ready = stage2_set == debug_address_q[8:3];
  assign mask_capture   = debug_issue & (debug_array == ARRAY_MASK);

  logic [31:0] debug_word;
  logic        data_clk;

  always_comb begin
    case (debug_array)
      ARRAY_TAG:  debug_word = 32'(tag_read[debug_address_q[11:9]]);
      ARRAY_META: debug_word = 32'(meta_read[debug_address_q[11:9]]);
      ARRAY_DATA: debug_word = first_line[32 * debug_address_q[2:0] +: 32];
      ARRAY_MASK: debug_word = 32'(stage3_masks[debug_address_q[11:9]]);
    endcase
  end

  clock_gate data_gate (
    .clk         (clk),
    .enable      (debug_capture_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    dbg_data_q <= debug_word;

  assign walk_done = walk_done_q;
  assign dbg_done  = dbg_done_q;
  assign dbg_data  = dbg_data_q;

endmodule
