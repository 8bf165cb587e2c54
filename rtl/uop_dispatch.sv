// ----------------------------------------------------------------------------
// uop_dispatch.sv    Crack, dispatch and micro-op queue, stages 5 to 8
// ----------------------------------------------------------------------------

module uop_dispatch #(
  parameter int LANES = 8
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // stage-5 window
  input  logic           s5_valid,
  input  logic           s5_thread,
  input  logic           s5_upper,
  input  logic [47:2]    s5_window,
  input  logic [3:0]     s5_count,
  input  logic [511:0]   s5_mops,
  input  logic [7:0]     s5_pred_mask,
  input  logic [5:0]     s5_set,
  input  logic [2:0]     s5_way,
  output logic           hold,

  // predictor training
  output logic           train_valid,
  output logic [5:0]     train_set,
  output logic [2:0]     train_way,
  output logic [7:0]     train_mask,

  // flush
  input  logic           flush_valid,
  input  logic           flush_thread,

  // rename
  output logic [7:0]     rename_valid,
  output logic [1023:0]  rename_uop,
  input  logic           rename_ready
);

  logic           space_low_next;
  logic           pass;
  logic           pass_load;
  logic           more_passes;

  logic           load;
  logic           load_mismatch;
  logic [4:0]     load_total;
  logic [71:0]    load_select;

  logic           cr_thread;
  logic [7:0]     cr_present;
  logic [4:0]     cr_total;
  logic [2047:0]  slots;

  logic           select_load;
  logic [71:0]    select_next;
  logic [1023:0]  ports;

  logic           write_valid;
  logic [3:0]     write_count;
  logic [7:0]     bank_enable;
  logic [47:0]    bank_row;
  logic [63:0]    bank_port;

  // ----------------------------------------------------------------------------
  // Crack, cycle 5
  // ----------------------------------------------------------------------------

  crack_stage #(
    .LANES (LANES)
  ) u_crack (
    .clk            (clk),
    .scan_en        (scan_en),
    .s5_thread      (s5_thread),
    .s5_upper       (s5_upper),
    .s5_window      (s5_window),
    .s5_count       (s5_count),
    .s5_mops        (s5_mops),
    .s5_pred_mask   (s5_pred_mask),
    .s5_set         (s5_set),
    .s5_way         (s5_way),
    .pass           (pass),
    .pass_load      (pass_load),
    .load           (load),
    .more_passes    (more_passes),
    .load_mismatch  (load_mismatch),
    .load_total     (load_total),
    .load_select    (load_select),
    .cr_thread      (cr_thread),
    .cr_set         (train_set),
    .cr_way         (train_way),
    .cr_actual_mask (train_mask),
    .cr_present     (cr_present),
    .cr_total       (cr_total),
    .slots          (slots)
  );

  // ----------------------------------------------------------------------------
  // Dispatch, cycles 6 to 8
  // ----------------------------------------------------------------------------

  dispatch_control #(
    .LANES (LANES)
  ) u_control (
    .clk            (clk),
    .rst            (rst),
    .s5_valid       (s5_valid),
    .s5_thread      (s5_thread),
    .more_passes    (more_passes),
    .space_low_next (space_low_next),
    .hold           (hold),
    .pass           (pass),
    .pass_load      (pass_load),
    .load           (load),
    .load_mismatch  (load_mismatch),
    .load_total     (load_total),
    .load_select    (load_select),
    .cr_thread      (cr_thread),
    .cr_actual_mask (train_mask),
    .cr_present     (cr_present),
    .cr_total       (cr_total),
    .flush_valid    (flush_valid),
    .flush_thread   (flush_thread),
    .train_valid    (train_valid),
    .select_load    (select_load),
    .select_next    (select_next),
    .write_valid    (write_valid),
    .write_count    (write_count),
    .bank_enable    (bank_enable),
    .bank_row       (bank_row),
    .bank_port      (bank_port)
  );

  dispatch_crossbar u_crossbar (
    .clk         (clk),
    .scan_en     (scan_en),
    .select_load (select_load),
    .select_next (select_next),
    .slots       (slots),
    .ports       (ports)
  );

  // ----------------------------------------------------------------------------
  // Queue and rename port
  // ----------------------------------------------------------------------------

  uop_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable),
    .bank_row     (bank_row),
    .bank_port    (bank_port),
    .ports        (ports),
    .write_valid  (write_valid),
    .write_count  (write_count),
    .flush_valid  (flush_valid),
    .flush_thread (flush_thread),
    .rename_valid (rename_valid),
    .rename_uop   (rename_uop),
    .rename_ready (rename_ready),
    .space_low_next (space_low_next)
  );

endmodule
