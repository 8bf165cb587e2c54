// ----------------------------------------------------------------------------
// queue_bank.sv    Six queue entries with write and read selects
// ----------------------------------------------------------------------------

module queue_bank (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // write
  input  logic           write_enable,
  input  logic [5:0]     write_row,
  input  logic [7:0]     write_port,
  input  logic [1023:0]  ports,
  input  logic           write_valid,

  input  logic           flush_valid,
  input  logic           flush_thread,

  // read
  input  logic [5:0]     read_row,
  output logic [127:0]   read_uop,
  output logic           read_valid
);

  logic [127:0] write_uop;
  logic [127:0] entry_uop   [6];
  logic [5:0]   entry_valid;

  // rotator slice
  always_comb begin
    write_uop = '0;
    for (int p = 0; p < 8; p++) begin
      write_uop = write_uop | ({128{write_port[p]}} & ports[128*p +: 128]);
    end
  end

  // entries
  for (genvar r = 0; r < 6; r++) begin : g_entry
    queue_entry u_entry (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .write        (write_enable & write_row[r]),
      .write_uop    (write_uop),
      .write_valid  (write_valid),
      .flush_valid  (flush_valid),
      .flush_thread (flush_thread),
      .uop          (entry_uop[r]),
      .valid        (entry_valid[r])
    );
  end

  // read select
  always_comb begin
    read_uop   = '0;
    read_valid = |(read_row & entry_valid);
    for (int r = 0; r < 6; r++) begin
      read_uop = read_uop | ({128{read_row[r]}} & entry_uop[r]);
    end
  end

endmodule
