// ----------------------------------------------------------------------------
// window_lookup.sv    Front of the cache: lookup, arrays, fill and upkeep
// ----------------------------------------------------------------------------

module window_lookup #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // fetch
  input  logic          fetch_valid,
  input  logic [47:2]   fetch_vaddr,
  input  logic          fetch_upper,
  input  logic          fetch_thread,
  output logic          fetch_ready,
  output logic          fetch_hit,
  output logic          fetch_miss,

  // fill
  input  logic          fill_valid,
  input  logic [47:2]   fill_vaddr,
  input  logic          fill_upper,
  input  logic          fill_thread,
  input  logic [3:0]    fill_count,
  input  logic [511:0]  fill_mop,
  input  logic          fill_last,
  input  logic          fill_uncacheable,
  output logic          fill_ready,

  // flush
  input  logic          flush_valid,
  input  logic          flush_thread,
  input  logic          flush_invalidate,

  // stage-5 register
  output logic          s5_valid,
  output logic          s5_thread,
  output logic          s5_upper,
  output logic [47:2]   s5_window,
  output logic [3:0]    s5_count,
  output logic [511:0]  s5_mops,
  output logic [7:0]    s5_pred_mask,
  output logic [5:0]    s5_set,
  output logic [2:0]    s5_way,
  input  logic          hold,

  // predictor training
  input  logic          train_valid,
  input  logic [5:0]    train_set,
  input  logic [2:0]    train_way,
  input  logic [7:0]    train_mask,

  // configuration, predictor clear and debug read
  input  logic          cfg_enable,
  input  logic [7:0]    cfg_way_lock,
  input  logic          cfg_arrived,
  input  logic          pred_clear,
  input  logic          dbg_request,
  input  logic [13:0]   dbg_address,
  output logic          dbg_done,
  output logic [31:0]   dbg_data,
  output logic          walk_done
);

  // ---------------------------------------------------------------------------
  // Signals between the units
  // ---------------------------------------------------------------------------

  logic              invalidate;
  logic              admit;
  logic              fill_allowed;
  logic [1:0]        fill_end;

  logic [7:0][27:0]  tag_read;
  logic [7:0][20:0]  meta_read;
  logic [7:0][255:0] data_read;

  logic              lookup_enable;
  logic [5:0]        lookup_address;
  logic              skid_valid;
  logic              stage2_valid;
  logic              stage2_advance;
  logic              stage3_load;
  logic [47:2]       stage2_vaddr;
  logic              stage2_upper;
  logic              stage2_thread;
  logic [7:0]        head_onehot;
  logic [2:0]        head_way;
  logic [7:0]        second_onehot;
  logic [2:0]        second_way;
  logic [3:0]        head_count;
  logic              present;

  logic [63:0]       masks;

  logic [7:0]        lookup_data_enable;
  logic [5:0]        stage3_set;
  logic              stage3_valid;
  logic              touch_valid;
  logic [5:0]        touch_set;
  logic [2:0]        touch_first;
  logic              touch_second_valid;
  logic [2:0]        touch_second;
  logic [255:0]      first_line;

  logic              window_pending;
  logic              window_stop;
  logic              window_finish;
  logic [47:2]       window_vaddr;
  logic              window_upper;
  logic              window_thread;
  logic [3:0]        window_count;
  logic [511:0]      window_mops;

  logic [6:0]        plru_bits;
  logic              plru_load;
  logic [6:0]        plru_load_bits;
  logic              predictor_clear;
  logic [2:0]        predictor_clear_way;

  logic              victim_read;
  logic [5:0]        maintenance_set;
  logic              mask_set_load;
  logic              mask_capture;
  logic [63:0]       stage3_masks;
  logic [7:0]        maintenance_tag_enable;
  logic              maintenance_tag_write;
  logic [7:0]        maintenance_meta_enable;
  logic              maintenance_meta_write;
  logic [7:0][20:0]  maintenance_meta_data;
  logic [7:0]        maintenance_data_enable;
  logic              maintenance_data_write;
  logic [7:0]        data_second;
  logic              debug_line_load;
  logic [7:0]        debug_line_way;

  assign invalidate = flush_valid & flush_invalidate;

  // ---------------------------------------------------------------------------
  // Stages 1 and 2
  // ---------------------------------------------------------------------------

  lookup_stages lookup (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hold            (hold),
    .fetch_valid     (fetch_valid),
    .fetch_vaddr     (fetch_vaddr),
    .fetch_upper     (fetch_upper),
    .fetch_thread    (fetch_thread),
    .fetch_ready     (fetch_ready),
    .fetch_hit       (fetch_hit),
    .fetch_miss      (fetch_miss),
    .flush_valid     (flush_valid),
    .flush_thread    (flush_thread),
    .fill_end        (fill_end),
    .cfg_enable      (cfg_enable),
    .admit           (admit),
    .victim_read     (victim_read),
    .victim_vaddr    (window_vaddr),
    .victim_upper    (window_upper),
    .victim_thread   (window_thread),
    .maintenance_set (maintenance_set),
    .mask_set_load   (mask_set_load),
    .tag_read        (tag_read),
    .meta_read       (meta_read),
    .lookup_enable   (lookup_enable),
    .lookup_address  (lookup_address),
    .skid_valid      (skid_valid),
    .stage2_valid    (stage2_valid),
    .stage2_advance  (stage2_advance),
    .stage3_load     (stage3_load),
    .stage2_vaddr    (stage2_vaddr),
    .stage2_upper    (stage2_upper),
    .stage2_thread   (stage2_thread),
    .head_onehot     (head_onehot),
    .head_way        (head_way),
    .second_onehot   (second_onehot),
    .second_way      (second_way),
    .head_count      (head_count),
    .present         (present)
  );

  // ---------------------------------------------------------------------------
  // Predictor, read in stage 2
  // ---------------------------------------------------------------------------

  predictor masks_table (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .read_set    (stage2_vaddr[10:5]),
    .read_masks  (masks),
    .train_valid (train_valid),
    .train_set   (train_set),
    .train_way   (train_way),
    .train_mask  (train_mask),
    .fill_clear  (predictor_clear),
    .fill_set    (window_vaddr[10:5]),
    .fill_way    (predictor_clear_way),
    .clear_all   (pred_clear)
  );

  // ---------------------------------------------------------------------------
  // Stages 3 to 5
  // ---------------------------------------------------------------------------

  line_select lines (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .hold               (hold),
    .flush_valid        (flush_valid),
    .flush_thread       (flush_thread),
    .stage2_advance     (stage2_advance),
    .stage3_load        (stage3_load),
    .stage2_vaddr       (stage2_vaddr),
    .stage2_upper       (stage2_upper),
    .stage2_thread      (stage2_thread),
    .head_onehot        (head_onehot),
    .head_way           (head_way),
    .second_onehot      (second_onehot),
    .second_way         (second_way),
    .head_count         (head_count),
    .masks              (masks),
    .mask_capture       (mask_capture),
    .stage3_masks       (stage3_masks),
    .data_read          (data_read),
    .data_enable        (lookup_data_enable),
    .stage3_set         (stage3_set),
    .stage3_valid       (stage3_valid),
    .touch_valid        (touch_valid),
    .touch_set          (touch_set),
    .touch_first        (touch_first),
    .touch_second_valid (touch_second_valid),
    .touch_second       (touch_second),
    .debug_load         (debug_line_load),
    .debug_way          (debug_line_way),
    .first_line         (first_line),
    .s5_valid           (s5_valid),
    .s5_thread          (s5_thread),
    .s5_upper           (s5_upper),
    .s5_window          (s5_window),
    .s5_count           (s5_count),
    .s5_mops            (s5_mops),
    .s5_pred_mask       (s5_pred_mask),
    .s5_set             (s5_set),
    .s5_way             (s5_way)
  );

  // ---------------------------------------------------------------------------
  // Replacement state
  // ---------------------------------------------------------------------------

  plru_tree replacement (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .touch_valid        (touch_valid),
    .touch_set          (touch_set),
    .touch_first        (touch_first),
    .touch_second_valid (touch_second_valid),
    .touch_second       (touch_second),
    .load_valid         (plru_load),
    .load_set           (window_vaddr[10:5]),
    .load_bits          (plru_load_bits),
    .read_bits          (plru_bits)
  );

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------

  fill_packer packer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_vaddr       (fill_vaddr),
    .fill_upper       (fill_upper),
    .fill_thread      (fill_thread),
    .fill_count       (fill_count),
    .fill_mop         (fill_mop),
    .fill_last        (fill_last),
    .fill_uncacheable (fill_uncacheable),
    .fill_ready       (fill_ready),
    .fill_end         (fill_end),
    .invalidate       (invalidate),
    .fill_allowed     (fill_allowed),
    .cfg_enable       (cfg_enable),
    .window_finish    (window_finish),
    .window_pending   (window_pending),
    .window_stop      (window_stop),
    .window_vaddr     (window_vaddr),
    .window_upper     (window_upper),
    .window_thread    (window_thread),
    .window_count     (window_count),
    .window_mops      (window_mops)
  );

  // ---------------------------------------------------------------------------
  // Walks, fill access and debug reads
  // ---------------------------------------------------------------------------

  maintenance_control maintenance (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .hold                (hold),
    .fetch_ready         (fetch_ready),
    .skid_valid          (skid_valid),
    .stage2_valid        (stage2_valid),
    .stage3_valid        (stage3_valid),
    .invalidate          (invalidate),
    .cfg_enable          (cfg_enable),
    .cfg_way_lock        (cfg_way_lock),
    .cfg_arrived         (cfg_arrived),
    .window_pending      (window_pending),
    .window_stop         (window_stop),
    .window_high         (window_vaddr[47:39]),
    .window_set          (window_vaddr[10:5]),
    .window_offset       (window_vaddr[4:2]),
    .window_upper        (window_upper),
    .window_thread       (window_thread),
    .window_count        (window_count),
    .window_finish       (window_finish),
    .present             (present),
    .tag_read            (tag_read),
    .meta_read           (meta_read),
    .first_line          (first_line),
    .stage2_set          (stage2_vaddr[10:5]),
    .stage3_masks        (stage3_masks),
    .plru_bits           (plru_bits),
    .plru_load           (plru_load),
    .plru_load_bits      (plru_load_bits),
    .predictor_clear     (predictor_clear),
    .predictor_clear_way (predictor_clear_way),
    .victim_read         (victim_read),
    .mask_set_load       (mask_set_load),
    .mask_capture        (mask_capture),
    .maintenance_set     (maintenance_set),
    .tag_enable          (maintenance_tag_enable),
    .tag_write           (maintenance_tag_write),
    .meta_enable         (maintenance_meta_enable),
    .meta_write          (maintenance_meta_write),
    .meta_write_data     (maintenance_meta_data),
    .data_enable         (maintenance_data_enable),
    .data_write          (maintenance_data_write),
    .data_second         (data_second),
    .admit               (admit),
    .fill_allowed        (fill_allowed),
    .walk_done           (walk_done),
    .dbg_request         (dbg_request),
    .dbg_address         (dbg_address),
    .debug_line_load     (debug_line_load),
    .debug_line_way      (debug_line_way),
    .dbg_done            (dbg_done),
    .dbg_data            (dbg_data)
  );

  // ---------------------------------------------------------------------------
  // Arrays, one tag, metadata and data macro per way
  // ---------------------------------------------------------------------------

  logic [5:0] data_address;

  // Maintenance reaches the data macros only with stage 3 empty
  assign data_address = stage3_valid ? stage3_set : maintenance_set;

  for (genvar way = 0; way < 8; way++) begin : gen_way
    sram_tag tag_array (
      .clk          (clk),
      .chip_enable  (lookup_enable | maintenance_tag_enable[way]),
      .write_enable (maintenance_tag_write),
      .address      (lookup_address),
      .write_data   (window_vaddr[38:11]),
      .read_data    (tag_read[way])
    );

    sram_meta meta_array (
      .clk          (clk),
      .chip_enable  (lookup_enable | maintenance_meta_enable[way]),
      .write_enable (maintenance_meta_write),
      .address      (lookup_address),
      .write_data   (maintenance_meta_data[way]),
      .read_data    (meta_read[way])
    );

    sram_data data_array (
      .clk          (clk),
      .chip_enable  (lookup_data_enable[way] | maintenance_data_enable[way]),
      .write_enable (maintenance_data_write),
      .address      (data_address),
      .write_data   (data_second[way] ? window_mops[511:256] : window_mops[255:0]),
      .read_data    (data_read[way])
    );
  end

endmodule
