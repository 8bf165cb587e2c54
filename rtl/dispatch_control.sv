// ----------------------------------------------------------------------------
// dispatch_control.sv    Hold, dispatch beats, replay and write pointer
// ----------------------------------------------------------------------------

module dispatch_control #(
  parameter int LANES = 8
) (
  input  logic           clk,
  input  logic           rst,

  // stage-5 window and crack passes
  input  logic           s5_valid,
  input  logic           s5_thread,
  input  logic           more_passes,
  input  logic           space_low_next,
  output logic           hold,
  output logic           pass,
  output logic           pass_load,
  output logic           load,

  // window entering the crack register
  input  logic           load_mismatch,
  input  logic [4:0]     load_total,
  input  logic [71:0]    load_select,

  // crack register
  input  logic           cr_thread,
  input  logic [7:0]     cr_actual_mask,
  input  logic [7:0]     cr_present,
  input  logic [4:0]     cr_total,

  input  logic           flush_valid,
  input  logic           flush_thread,

  output logic           train_valid,

  // crossbar selects
  output logic           select_load,
  output logic [71:0]    select_next,

  // queue write, one copy of pointer and enable per bank
  output logic           write_valid,
  output logic [3:0]     write_count,
  output logic [7:0]     bank_enable,
  output logic [47:0]    bank_row,
  output logic [63:0]    bank_port
);

  // The crack register holds a window for one to three dispatch cycles:
  //   first cycle   written with the predicted selects, or nothing on a mismatch
  //   replay        first eight micro-ops with the actual selects
  //   second beat   micro-ops 8 to 15 with the actual selects
  // dispatch_hold is high in every cycle but the window's last. train_valid
  // marks the first cycle of a mismatched window. That is followed by a
  // replay, except after a second crack pass, which loads the actual selects.

  logic        dispatch_hold;
  logic        hold_core;
  logic [5:0]  write_pointer;
  logic [6:0]  pointer_sum;
  logic [5:0]  next_pointer;

  logic        next_valid;
  logic        next_thread;
  logic        next_train;
  logic        next_more;
  logic [3:0]  next_count;
  logic        next_kill;
  logic        next_dispatch_hold;
  logic [71:0] beat_select;

  logic [7:0]  next_bank_enable;
  logic [47:0] next_bank_row;
  logic [63:0] next_bank_port;
  logic        second_pass_load;

  function automatic logic [3:0] first_beat(input logic [4:0] total);
    first_beat = (total > 5'd8) ? 4'd8 : total[3:0];
  endfunction

  function automatic logic [3:0] second_beat(input logic [4:0] total);
    second_beat = 4'(total - 5'd8);
  endfunction

  // ----------------------------------------------------------------------------
  // Hold and crack passes
  // ----------------------------------------------------------------------------

  // Hold fans out to every front stage clock gate and macro chip enable, so
  // it comes straight from a register. The extra-pass term exists only below
  // eight lanes.
  assign hold      = hold_core | (s5_valid & more_passes);
  assign pass_load = s5_valid & ~hold_core;
  assign load      = pass_load & ~more_passes;

  if (LANES < 8) begin : g_passes
    logic pass_q;
    logic second_pass_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        pass_q <= 1'b0;
      end else if (s5_valid && flush_valid && flush_thread == s5_thread) begin
        pass_q <= 1'b0;
      end else if (pass_load) begin
        pass_q <= more_passes;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pass_q <= 1'b0;
      end else begin
        second_pass_q <= load & pass_q;
      end
    end

    assign pass             = pass_q;
    assign second_pass_load = second_pass_q;
  end else begin : g_single_pass
    assign pass             = 1'b0;
    assign second_pass_load = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Next dispatch cycle
  // ----------------------------------------------------------------------------

  always_comb begin
    next_valid  = 1'b0;
    next_thread = cr_thread;
    next_train  = 1'b0;
    next_more   = 1'b0;
    next_count  = 4'd0;

    if (dispatch_hold) begin
      next_valid = 1'b1;
      if (train_valid & ~second_pass_load) begin
        next_more  = cr_total > 5'd8;
        next_count = first_beat(cr_total);
      end else begin
        next_count = second_beat(cr_total);
      end
    end else if (load) begin
      next_valid  = 1'b1;
      next_thread = s5_thread;
      next_train  = load_mismatch;
      next_more   = (load_mismatch & ~pass) | (load_total > 5'd8);
      next_count  = (load_mismatch & ~pass) ? 4'd0 : first_beat(load_total);
    end
  end

  // A flush of the window's thread ends it here. Its current beat is still
  // written, as holes, so the flush stays off the port enables.
  assign next_kill          = flush_valid & (flush_thread == next_thread);
  assign next_dispatch_hold = next_valid & next_more & ~next_kill;
  assign write_valid        = ~(flush_valid & (flush_thread == cr_thread));

  // ----------------------------------------------------------------------------
  // Crossbar selects
  // ----------------------------------------------------------------------------

  // after a mismatch the replay starts with the first beat
  dispatch_select u_actual (
    .mask    (cr_actual_mask),
    .present (cr_present),
    .beat    (~train_valid | second_pass_load),
    .select  (beat_select)
  );

  assign select_load = dispatch_hold | load;
  assign select_next = dispatch_hold ? beat_select : load_select;

  // ----------------------------------------------------------------------------
  // Write pointer and per-bank copies
  // ----------------------------------------------------------------------------

  // Entry e sits in bank e mod 8, row e / 8. Bank b takes port (b - pointer)
  // mod 8, in the pointer's row or, below the pointer's bank, the next row.
  assign pointer_sum  = {1'b0, write_pointer} + {3'b0, write_count};
  assign next_pointer = (pointer_sum >= 7'd48) ? 6'(pointer_sum - 7'd48) : pointer_sum[5:0];

  always_comb begin
    next_bank_row  = '0;
    next_bank_port = '0;
    for (int b = 0; b < 8; b++) begin
      logic [2:0] port;
      logic [2:0] row;
      port = 3'(b) - next_pointer[2:0];
      row  = next_pointer[5:3];
      if (3'(b) < next_pointer[2:0]) begin
        row = (row == 3'd5) ? 3'd0 : row + 3'd1;
      end
      next_bank_enable[b]              = {1'b0, port} < next_count;
      next_bank_port[8*b + int'(port)] = 1'b1;
      next_bank_row[6*b + int'(row)]   = 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_hold <= 1'b0;
      hold_core     <= 1'b0;
      train_valid   <= 1'b0;
      write_count   <= 4'd0;
      write_pointer <= 6'd0;
      bank_enable   <= 8'd0;
      bank_row      <= {8{6'b000001}};
      bank_port     <= 64'h8040_2010_0804_0201;
    end else begin
      dispatch_hold <= next_dispatch_hold;
      hold_core     <= next_dispatch_hold | space_low_next;
      train_valid   <= next_valid & next_train & ~next_kill;
      write_count   <= next_kill ? 4'd0 : next_count;
      write_pointer <= next_pointer;
      bank_enable   <= next_bank_enable & {8{~next_kill}};
      bank_row      <= next_bank_row;
      bank_port     <= next_bank_port;
    end
  end

endmodule
