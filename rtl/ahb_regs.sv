// ----------------------------------------------------------------------------
// ahb_regs.sv    AHB-Lite subordinate and fabric-side registers
// ----------------------------------------------------------------------------

module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // to the crossing
  output logic        config_enable,
  output logic [7:0]  config_way_lock,
  output logic        config_changed,
  output logic        predictor_start,
  output logic        debug_start,
  output logic [13:0] debug_address,

  // from the crossing
  input  logic        core_ready,
  input  logic        predictor_done,
  input  logic        debug_done,
  input  logic        debug_abandon,
  input  logic [31:0] debug_data
);

  // ----------------------------------------------------------------------------
  // Register map, word offsets
  // ----------------------------------------------------------------------------

  localparam logic [9:0] CTRL       = 10'h000;
  localparam logic [9:0] WAY_LOCK   = 10'h001;
  localparam logic [9:0] PRED_RESET = 10'h002;
  localparam logic [9:0] DBG_ADDR   = 10'h004;
  localparam logic [9:0] DBG_STATUS = 10'h005;
  localparam logic [9:0] DBG_DATA   = 10'h006;

  typedef struct packed {
    logic ctrl;
    logic way_lock;
    logic pred_reset;
    logic dbg_addr;
    logic dbg_status;
    logic dbg_data;
  } select_t;

  logic        transfer;
  select_t     address_select;
  logic        debug_refused;

  select_t     select_q;
  logic        write_q;
  logic        error_first_q;
  logic        error_second_q;

  logic        enable_q;
  logic [7:0]  way_lock_q;
  logic        predictor_busy_q;
  logic [13:0] debug_address_q;
  logic        debug_busy_q;
  logic        debug_done_q;
  logic        debug_error_q;
  logic [31:0] debug_data_q;

  // ----------------------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------------------

  assign transfer = hsel & hready & htrans[1];

  assign address_select.ctrl       = haddr[11:2] == CTRL;
  assign address_select.way_lock   = haddr[11:2] == WAY_LOCK;
  assign address_select.pred_reset = haddr[11:2] == PRED_RESET;
  assign address_select.dbg_addr   = haddr[11:2] == DBG_ADDR;
  assign address_select.dbg_status = haddr[11:2] == DBG_STATUS;
  assign address_select.dbg_data   = haddr[11:2] == DBG_DATA;

  assign debug_refused = hwrite & address_select.dbg_addr & ~core_ready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      select_q       <= '0;
      write_q        <= 1'b0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      select_q       <= transfer ? address_select : '0;
      write_q        <= transfer & hwrite & ~debug_refused;
      error_first_q  <= transfer & debug_refused;
      error_second_q <= error_first_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------------

  // The reset gates both outputs directly, so the bus sees a ready OKAY from
  // the first cycle in which ahb_hresetn is low, before any flop has reset.
  assign hreadyout = ~(error_first_q & hresetn);
  assign hresp     = (error_first_q | error_second_q) & hresetn;

  assign hrdata = ({31'b0, enable_q}                                  & {32{select_q.ctrl}})
                | ({24'b0, way_lock_q}                                & {32{select_q.way_lock}})
                | ({31'b0, predictor_busy_q}                          & {32{select_q.pred_reset}})
                | ({18'b0, debug_address_q}                           & {32{select_q.dbg_addr}})
                | ({29'b0, debug_error_q, debug_done_q, debug_busy_q} & {32{select_q.dbg_status}})
                | (debug_data_q                                       & {32{select_q.dbg_data}});

  // ----------------------------------------------------------------------------
  // Data phase writes
  // ----------------------------------------------------------------------------

  assign config_changed  = write_q & (select_q.ctrl | select_q.way_lock);
  assign predictor_start = write_q & select_q.pred_reset & hwdata[0] & ~predictor_busy_q;
  assign debug_start     = write_q & select_q.dbg_addr & ~debug_busy_q;

  // configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable_q   <= 1'b1;
      way_lock_q <= 8'h00;
    end else begin
      if (write_q && select_q.ctrl)
        enable_q <= hwdata[0];
      if (write_q && select_q.way_lock)
        way_lock_q <= hwdata[7:0];
    end
  end

  // predictor clear, merged while one is under way
  always_ff @(posedge hclk) begin
    if (!hresetn)
      predictor_busy_q <= 1'b0;
    else if (predictor_done)
      predictor_busy_q <= 1'b0;
    else if (predictor_start)
      predictor_busy_q <= 1'b1;
  end

  // debug read
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      debug_address_q <= '0;
      debug_busy_q    <= 1'b0;
      debug_done_q    <= 1'b0;
      debug_error_q   <= 1'b0;
      debug_data_q    <= '0;
    end else begin
      if (debug_start) begin
        debug_address_q <= hwdata[13:0];
        debug_busy_q    <= 1'b1;
        debug_done_q    <= 1'b0;
        debug_error_q   <= 1'b0;
      end
      if (debug_done) begin
        debug_busy_q <= 1'b0;
        debug_done_q <= 1'b1;
        debug_data_q <= debug_data;
      end
      if (debug_abandon) begin
        debug_busy_q  <= 1'b0;
        debug_error_q <= 1'b1;
      end
      if (error_first_q)
        debug_error_q <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs to the crossing
  // ----------------------------------------------------------------------------

  assign config_enable   = enable_q;
  assign config_way_lock = way_lock_q;
  assign debug_address   = debug_address_q;

endmodule
