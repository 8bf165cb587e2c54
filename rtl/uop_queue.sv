// ----------------------------------------------------------------------------
// uop_queue.sv    Micro-op queue, 48 entries in eight banks
// ----------------------------------------------------------------------------

module uop_queue (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // write side, one pointer and enable copy per bank
  input  logic [7:0]     bank_enable,
  input  logic [47:0]    bank_row,
  input  logic [63:0]    bank_port,
  input  logic [1023:0]  ports,
  input  logic           write_valid,
  input  logic [3:0]     write_count,

  input  logic           flush_valid,
  input  logic           flush_thread,

  // rename
  output logic [7:0]     rename_valid,
  output logic [1023:0]  rename_uop,
  input  logic           rename_ready,

  output logic           space_low_next
);

  // Above this occupancy the hold is raised, so that 16 entries stay free
  // for the next window behind the beat then being written.
  localparam logic [5:0] SPACE_LIMIT = 6'd24;
  localparam int         THREAD_BIT  = 115;

  // The output register shows the entries from head on, and next_head is
  // head plus the presented count. Each bank reads its first entry at or
  // after next_head, which serves both outcomes of rename_ready: if the slots
  // are taken, slot k shows next_head + k; if not, slot k keeps its entry
  // below the presented count and shows head + k from there on. Both are
  // built every cycle and the late rename_ready only picks between them.
  logic [5:0]   head;
  logic [5:0]   next_head;
  logic [3:0]   presented;
  logic [5:0]   waiting;
  logic [5:0]   occupancy;
  logic [7:0]   head_rotate;
  logic [47:0]  read_rows;
  logic [7:0]   next_rotate;

  logic [127:0] bank_uop        [8];
  logic [7:0]   bank_valid;

  logic [127:0] head_slot_uop   [8];
  logic [7:0]   head_slot_valid;
  logic [127:0] next_slot_uop   [8];
  logic [7:0]   next_slot_valid;
  logic [127:0] kept_uop        [8];

  // row one-hot of every bank for a pointer
  function automatic logic [47:0] rows_at(input logic [5:0] pointer);
    logic [2:0] row;
    rows_at = '0;
    for (int b = 0; b < 8; b++) begin
      row = pointer[5:3];
      if (3'(b) < pointer[2:0]) begin
        row = (row == 3'd5) ? 3'd0 : row + 3'd1;
      end
      rows_at[6*b + int'(row)] = 1'b1;
    end
  endfunction

  function automatic logic [7:0] rotate_at(input logic [2:0] bank);
    rotate_at = 8'd1 << bank;
  endfunction

  function automatic logic [5:0] advance(input logic [5:0] pointer, input logic [3:0] count);
    logic [6:0] sum;
    sum     = {1'b0, pointer} + {3'b0, count};
    advance = (sum >= 7'd48) ? 6'(sum - 7'd48) : sum[5:0];
  endfunction

  function automatic logic [3:0] at_most_eight(input logic [5:0] count);
    at_most_eight = (count > 6'd8) ? 4'd8 : count[3:0];
  endfunction

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  for (genvar b = 0; b < 8; b++) begin : g_bank
    queue_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .write_enable (bank_enable[b]),
      .write_row    (bank_row[6*b +: 6]),
      .write_port   (bank_port[8*b +: 8]),
      .ports        (ports),
      .write_valid  (write_valid),
      .flush_valid  (flush_valid),
      .flush_thread (flush_thread),
      .read_row     (read_rows[6*b +: 6]),
      .read_uop     (bank_uop[b]),
      .read_valid   (bank_valid[b])
    );
  end

  // ----------------------------------------------------------------------------
  // Inverse rotators
  // ----------------------------------------------------------------------------

  // slot k reads bank (pointer + k) mod 8, for pointers head and next_head
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_slot_uop[k]   = '0;
      next_slot_uop[k]   = '0;
      head_slot_valid[k] = 1'b0;
      next_slot_valid[k] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        head_slot_uop[k]   = head_slot_uop[k] | ({128{head_rotate[(b - k + 8) % 8]}} & bank_uop[b]);
        next_slot_uop[k]   = next_slot_uop[k] | ({128{next_rotate[(b - k + 8) % 8]}} & bank_uop[b]);
        head_slot_valid[k] = head_slot_valid[k] | (head_rotate[(b - k + 8) % 8] & bank_valid[b]);
        next_slot_valid[k] = next_slot_valid[k] | (next_rotate[(b - k + 8) % 8] & bank_valid[b]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Next state, both outcomes of rename_ready
  // ----------------------------------------------------------------------------

  logic [3:0]  taken_presented;
  logic [5:0]  taken_next_head;
  logic [5:0]  taken_occupancy;
  logic [5:0]  taken_waiting;
  logic [47:0] taken_rows;
  logic [7:0]  taken_rotate;
  logic [7:0]  taken_valid;

  logic [3:0]  kept_presented;
  logic [5:0]  kept_next_head;
  logic [5:0]  kept_occupancy;
  logic [5:0]  kept_waiting;
  logic [47:0] kept_rows;
  logic [7:0]  kept_rotate;
  logic [7:0]  kept_valid;

  logic [7:0] slot_thread;
  logic [7:0] slot_kill;

  // Each outcome has its own logic, so that rename_ready stays at the end of
  // every path. waiting counts the queued entries behind the presented ones.
  assign taken_presented = at_most_eight(waiting);
  assign taken_next_head = advance(next_head, taken_presented);
  assign taken_occupancy = waiting + {2'b0, write_count};
  assign taken_waiting   = taken_occupancy - {2'b0, taken_presented};
  assign taken_rows      = rows_at(taken_next_head);
  assign taken_rotate    = rotate_at(taken_next_head[2:0]);

  assign kept_presented  = at_most_eight(occupancy);
  assign kept_next_head  = advance(head, kept_presented);
  assign kept_occupancy  = occupancy + {2'b0, write_count};
  assign kept_waiting    = kept_occupancy - {2'b0, kept_presented};
  assign kept_rows       = rows_at(kept_next_head);
  assign kept_rotate     = rotate_at(kept_next_head[2:0]);

  assign space_low_next  = rename_ready ? (taken_occupancy > SPACE_LIMIT) : (kept_occupancy > SPACE_LIMIT);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < presented) begin
        kept_uop[k]   = rename_uop[128*k +: 128];
        kept_valid[k] = rename_valid[k];
      end else begin
        kept_uop[k]   = head_slot_uop[k];
        kept_valid[k] = (4'(k) < kept_presented) & head_slot_valid[k];
      end
      taken_valid[k] = (4'(k) < taken_presented) & next_slot_valid[k];
      slot_thread[k] = rename_ready ? next_slot_uop[k][THREAD_BIT] : kept_uop[k][THREAD_BIT];
      slot_kill[k]   = flush_valid & (slot_thread[k] == flush_thread);
    end
  end

  // ----------------------------------------------------------------------------
  // Pointers and rename valid
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      head         <= 6'd0;
      next_head    <= 6'd0;
      presented    <= 4'd0;
      waiting      <= 6'd0;
      occupancy    <= 6'd0;
      head_rotate  <= rotate_at(3'd0);
      read_rows    <= rows_at(6'd0);
      next_rotate  <= rotate_at(3'd0);
      rename_valid <= 8'd0;
    end else if (rename_ready) begin
      head         <= next_head;
      next_head    <= taken_next_head;
      presented    <= taken_presented;
      waiting      <= taken_waiting;
      occupancy    <= taken_occupancy;
      head_rotate  <= next_rotate;
      read_rows    <= taken_rows;
      next_rotate  <= taken_rotate;
      rename_valid <= taken_valid & ~slot_kill;
    end else begin
      next_head    <= kept_next_head;
      presented    <= kept_presented;
      waiting      <= kept_waiting;
      occupancy    <= kept_occupancy;
      read_rows    <= kept_rows;
      next_rotate  <= kept_rotate;
      rename_valid <= kept_valid & ~slot_kill;
    end
  end

  // ----------------------------------------------------------------------------
  // Rename payload
  // ----------------------------------------------------------------------------

  // Slot k can only show an entry when more than k entries are queued.
  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_uop;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (occupancy > 6'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_uop <= rename_ready ? next_slot_uop[k] : kept_uop[k];
    end

    assign rename_uop[128*k +: 128] = slot_uop;
  end

endmodule
