// ----------------------------------------------------------------------------
// macro_op_cache.sv    Macro-op cache with late cracking, top level
// ----------------------------------------------------------------------------

module macro_op_cache #(
  parameter int LANES = 8
) (
  // clocks, resets and test
  input  logic          clk,
  input  logic          hclk,
  input  logic          rst_n,
  input  logic          ahb_hresetn,
  input  logic          scan_en,
  input  logic [28:0]   scan_in,
  output logic [28:0]   scan_out,

  // fetch, north
  input  logic          fetch_valid,
  input  logic [47:2]   fetch_vaddr,
  input  logic          fetch_upper,
  input  logic          fetch_thread,
  output logic          fetch_ready,
  output logic          fetch_hit,
  output logic          fetch_miss,

  // fill, west
  input  logic          fill_valid,
  input  logic [47:2]   fill_vaddr,
  input  logic          fill_upper,
  input  logic          fill_thread,
  input  logic [3:0]    fill_count,
  input  logic [511:0]  fill_mop,
  input  logic          fill_last,
  input  logic          fill_uncacheable,
  output logic          fill_ready,

  // flush, east
  input  logic          flush_valid,
  input  logic          flush_thread,
  input  logic          flush_invalidate,

  // rename, east
  output logic [7:0]    rename_valid,
  output logic [1023:0] rename_uop,
  input  logic          rename_ready,

  // pass-through, south to north
  input  logic          l2fill_in_valid,
  input  logic [558:0]  l2fill_in_data,
  output logic          l2fill_out_valid,
  output logic [558:0]  l2fill_out_data,

  // AHB-Lite, south
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata
);

  // ----------------------------------------------------------------------------
  // Internal signals
  // ----------------------------------------------------------------------------

  logic           rst;

  logic           s5_valid;
  logic           s5_thread;
  logic           s5_upper;
  logic [47:2]    s5_window;
  logic [3:0]     s5_count;
  logic [511:0]   s5_mops;
  logic [7:0]     s5_pred_mask;
  logic [5:0]     s5_set;
  logic [2:0]     s5_way;
  logic           hold;
  logic           train_valid;
  logic [5:0]     train_set;
  logic [2:0]     train_way;
  logic [7:0]     train_mask;

  logic           cfg_enable;
  logic [7:0]     cfg_way_lock;
  logic           cfg_arrived;
  logic           pred_clear;
  logic           dbg_request;
  logic [13:0]    dbg_address;
  logic           dbg_done;
  logic [31:0]    dbg_data;
  logic           walk_done;

  logic           config_enable;
  logic [7:0]     config_way_lock;
  logic           config_changed;
  logic           predictor_start;
  logic           debug_start;
  logic [13:0]    debug_address;
  logic           core_ready;
  logic           predictor_done;
  logic           debug_done;
  logic           debug_abandon;

  logic           request;
  logic [2:0]     command_kind;
  logic [13:0]    command_payload;
  logic           acknowledge;
  logic [31:0]    response;
  logic           core_status;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // ----------------------------------------------------------------------------
  // Lookup, stages 1 to 4
  // ----------------------------------------------------------------------------

  window_lookup #(
    .LANES (LANES)
  ) u_window_lookup (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fetch_valid      (fetch_valid),
    .fetch_vaddr      (fetch_vaddr),
    .fetch_upper      (fetch_upper),
    .fetch_thread     (fetch_thread),
    .fetch_ready      (fetch_ready),
    .fetch_hit        (fetch_hit),
    .fetch_miss       (fetch_miss),
    .fill_valid       (fill_valid),
    .fill_vaddr       (fill_vaddr),
    .fill_upper       (fill_upper),
    .fill_thread      (fill_thread),
    .fill_count       (fill_count),
    .fill_mop         (fill_mop),
    .fill_last        (fill_last),
    .fill_uncacheable (fill_uncacheable),
    .fill_ready       (fill_ready),
    .flush_valid      (flush_valid),
    .flush_thread     (flush_thread),
    .flush_invalidate (flush_invalidate),
    .s5_valid         (s5_valid),
    .s5_thread        (s5_thread),
    .s5_upper         (s5_upper),
    .s5_window        (s5_window),
    .s5_count         (s5_count),
    .s5_mops          (s5_mops),
    .s5_pred_mask     (s5_pred_mask),
    .s5_set           (s5_set),
    .s5_way           (s5_way),
    .hold             (hold),
    .train_valid      (train_valid),
    .train_set        (train_set),
    .train_way        (train_way),
    .train_mask       (train_mask),
    .cfg_enable       (cfg_enable),
    .cfg_way_lock     (cfg_way_lock),
    .cfg_arrived      (cfg_arrived),
    .pred_clear       (pred_clear),
    .dbg_request      (dbg_request),
    .dbg_address      (dbg_address),
    .dbg_done         (dbg_done),
    .dbg_data         (dbg_data),
    .walk_done        (walk_done)
  );

  // ----------------------------------------------------------------------------
  // Dispatch, stages 5 to 8 and the queue
  // ----------------------------------------------------------------------------

  uop_dispatch #(
    .LANES (LANES)
  ) u_uop_dispatch (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s5_valid     (s5_valid),
    .s5_thread    (s5_thread),
    .s5_upper     (s5_upper),
    .s5_window    (s5_window),
    .s5_count     (s5_count),
    .s5_mops      (s5_mops),
    .s5_pred_mask (s5_pred_mask),
    .s5_set       (s5_set),
    .s5_way       (s5_way),
    .hold         (hold),
    .train_valid  (train_valid),
    .train_set    (train_set),
    .train_way    (train_way),
    .train_mask   (train_mask),
    .flush_valid  (flush_valid),
    .flush_thread (flush_thread),
    .rename_valid (rename_valid),
    .rename_uop   (rename_uop),
    .rename_ready (rename_ready)
  );

  // ----------------------------------------------------------------------------
  // L2 fill pass-through
  // ----------------------------------------------------------------------------

  passthrough #(
    .WIDTH (559)
  ) u_passthrough (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (l2fill_in_valid),
    .in_data   (l2fill_in_data),
    .out_valid (l2fill_out_valid),
    .out_data  (l2fill_out_data)
  );

  // ----------------------------------------------------------------------------
  // AHB-Lite registers, hclk
  // ----------------------------------------------------------------------------

  ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (ahb_hresetn),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .config_enable   (config_enable),
    .config_way_lock (config_way_lock),
    .config_changed  (config_changed),
    .predictor_start (predictor_start),
    .debug_start     (debug_start),
    .debug_address   (debug_address),
    .core_ready      (core_ready),
    .predictor_done  (predictor_done),
    .debug_done      (debug_done),
    .debug_abandon   (debug_abandon),
    .debug_data      (response)
  );

  // ----------------------------------------------------------------------------
  // Command crossing
  // ----------------------------------------------------------------------------

  xing_fabric u_xing_fabric (
    .hclk            (hclk),
    .hresetn         (ahb_hresetn),
    .config_enable   (config_enable),
    .config_way_lock (config_way_lock),
    .config_changed  (config_changed),
    .predictor_start (predictor_start),
    .debug_start     (debug_start),
    .debug_address   (debug_address),
    .core_ready      (core_ready),
    .predictor_done  (predictor_done),
    .debug_done      (debug_done),
    .debug_abandon   (debug_abandon),
    .request         (request),
    .command_kind    (command_kind),
    .command_payload (command_payload),
    .acknowledge     (acknowledge),
    .core_status     (core_status)
  );

  xing_core u_xing_core (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .request         (request),
    .command_kind    (command_kind),
    .command_payload (command_payload),
    .acknowledge     (acknowledge),
    .response        (response),
    .core_status     (core_status),
    .walk_done       (walk_done),
    .cfg_enable      (cfg_enable),
    .cfg_way_lock    (cfg_way_lock),
    .cfg_arrived     (cfg_arrived),
    .pred_clear      (pred_clear),
    .dbg_request     (dbg_request),
    .dbg_address     (dbg_address),
    .dbg_done        (dbg_done),
    .dbg_data        (dbg_data)
  );

endmodule
