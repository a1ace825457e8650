module vd_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [13:0] scan_out,
  input  logic [14:0] poly0,
  input  logic [14:0] poly1,
  input  logic [14:0] poly2,
  input  logic [14:0] poly3,
  input  logic        sym_signed,
  input  logic        halt_req,
  output logic        halted,
  output logic        decoding,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [15:0] sym_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [7:0]  dec_data
);

  // scan insertion drives scan_out from the core chains and reads scan_in
  assign scan_out = '0;

  // unit resets
  // rst_n reaches each unit through a register placed among the unit's flops, so
  // no reset path crosses the core in one cycle. the units enter and leave reset
  // one cycle after rst_n, so the first edge after the core clock starts is not a
  // reset edge, and the release comes while the clamps are still closed. test mode
  // bypasses the registers, as it bypasses the controller's reset register.
  (* keep *) logic fifo_reset_q;
  (* keep *) logic ctrl_reset_q;
  (* keep *) logic pm_reset_q;
  (* keep *) logic acs_reset_q;
  (* keep *) logic best_reset_q;
  (* keep *) logic dec_reset_q;
  (* keep *) logic tb_reset_q;
  (* keep *) logic out_reset_q;
  logic            fifo_rst_n;
  logic            ctrl_rst_n;
  logic            pm_rst_n;
  logic            acs_rst_n;
  logic            best_rst_n;
  logic            dec_rst_n;
  logic            tb_rst_n;
  logic            out_rst_n;

  always_ff @(posedge clk) begin
    fifo_reset_q <= rst_n;
    ctrl_reset_q <= rst_n;
    pm_reset_q <= rst_n;
    acs_reset_q <= rst_n;
    best_reset_q <= rst_n;
    dec_reset_q <= rst_n;
    tb_reset_q <= rst_n;
    out_reset_q <= rst_n;
  end

  assign fifo_rst_n = test_mode ? rst_n : fifo_reset_q;
  assign ctrl_rst_n = test_mode ? rst_n : ctrl_reset_q;
  assign pm_rst_n = test_mode ? rst_n : pm_reset_q;
  assign acs_rst_n = test_mode ? rst_n : acs_reset_q;
  assign best_rst_n = test_mode ? rst_n : best_reset_q;
  assign dec_rst_n = test_mode ? rst_n : dec_reset_q;
  assign tb_rst_n = test_mode ? rst_n : tb_reset_q;
  assign out_rst_n = test_mode ? rst_n : out_reset_q;

  // polynomials
  // the pclk registers change only while the core is off, and the 16 cycles of
  // core reset load this copy before the first step, so it needs no reset
  logic [3:0][14:0] poly;

  always_ff @(posedge clk) begin
    poly <= {poly3, poly2, poly1, poly0};
  end

  // step control
  logic        fifo_not_empty;
  logic [15:0] fifo_head;
  logic        out_room;
  logic        out_idle;
  logic        tb_busy;
  logic        step_start;
  logic        table_load;
  logic [8:0]  step_cycle;
  logic [7:0]  term_row;
  logic        step_first;
  logic [6:0]  step_slot;
  logic        tb_enable;
  logic [6:0]  tb_slot;

  vd_sym_fifo u_fifo (
    .clk       (clk),
    .rst_n     (fifo_rst_n),
    .halt_req  (halt_req),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .pop       (step_start),
    .not_empty (fifo_not_empty),
    .head      (fifo_head)
  );

  vd_step_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (ctrl_rst_n),
    .fifo_not_empty (fifo_not_empty),
    .out_room       (out_room),
    .out_idle       (out_idle),
    .tb_busy        (tb_busy),
    .halt_req       (halt_req),
    .step_start     (step_start),
    .table_load     (table_load),
    .step_cycle     (step_cycle),
    .term_row       (term_row),
    .step_first     (step_first),
    .step_slot      (step_slot),
    .tb_enable      (tb_enable),
    .tb_slot        (tb_slot),
    .halted         (halted),
    .decoding       (decoding)
  );

  // metric path
  logic [15:0][5:0]  bm_table;
  logic [3:0]        row_term;
  logic              pm_valid;
  logic [7:0]        pm_row;
  logic [63:0][15:0] pm_data;
  logic              row_valid;
  logic [7:0]        row;
  logic [63:0][15:0] new_metric;
  logic [31:0]       dec_lo;
  logic [31:0]       dec_hi;
  logic [13:0]       best_state;

  vd_bm u_bm (
    .clk        (clk),
    .table_load (table_load),
    .sym_word   (fifo_head),
    .sym_signed (sym_signed),
    .read_row   (term_row),
    .poly       (poly),
    .bm_table   (bm_table),
    .row_term   (row_term)
  );

  // the slot count of 80 is even, so bit 0 of the slot is the parity of the step
  vd_pm_mem u_pm (
    .clk         (clk),
    .rst_n       (pm_rst_n),
    .step_cycle  (step_cycle),
    .step_first  (step_first),
    .read_copy_b (step_slot[0]),
    .pm_valid    (pm_valid),
    .pm_row      (pm_row),
    .pm_data     (pm_data),
    .row_valid   (row_valid),
    .row         (row),
    .new_metric  (new_metric)
  );

  vd_acs_array u_acs (
    .clk        (clk),
    .rst_n      (acs_rst_n),
    .pm_valid   (pm_valid),
    .pm_row     (pm_row),
    .pm_data    (pm_data),
    .row_term   (row_term),
    .bm_table   (bm_table),
    .poly       (poly),
    .row_valid  (row_valid),
    .row        (row),
    .new_metric (new_metric),
    .dec_lo     (dec_lo),
    .dec_hi     (dec_hi)
  );

  vd_best u_best (
    .clk        (clk),
    .rst_n      (best_rst_n),
    .row_valid  (row_valid),
    .row        (row),
    .new_metric (new_metric),
    .best_state (best_state)
  );

  // decisions and traceback
  logic        tb_rd_valid;
  logic [6:0]  tb_rd_slot;
  logic [13:1] tb_rd_state;
  logic        tb_rd_grant;
  logic        tb_rd_bit_valid;
  logic [1:0]  tb_rd_bit;
  logic        bit_valid;
  logic        bit_value;

  vd_dec_mem u_dec (
    .clk             (clk),
    .rst_n           (dec_rst_n),
    .scan_en         (scan_en),
    .row_valid       (row_valid),
    .row             (row),
    .dec_lo          (dec_lo),
    .dec_hi          (dec_hi),
    .step_slot       (step_slot),
    .tb_rd_valid     (tb_rd_valid),
    .tb_rd_slot      (tb_rd_slot),
    .tb_rd_state     (tb_rd_state),
    .tb_rd_grant     (tb_rd_grant),
    .tb_rd_bit_valid (tb_rd_bit_valid),
    .tb_rd_bit       (tb_rd_bit)
  );

  vd_traceback u_tb (
    .clk             (clk),
    .rst_n           (tb_rst_n),
    .step_start      (step_start),
    .tb_enable       (tb_enable),
    .tb_slot         (tb_slot),
    .best_state      (best_state),
    .tb_rd_valid     (tb_rd_valid),
    .tb_rd_slot      (tb_rd_slot),
    .tb_rd_state     (tb_rd_state),
    .tb_rd_grant     (tb_rd_grant),
    .tb_rd_bit_valid (tb_rd_bit_valid),
    .tb_rd_bit       (tb_rd_bit),
    .bit_valid       (bit_valid),
    .bit_value       (bit_value),
    .tb_busy         (tb_busy)
  );

  // output
  vd_out_pack u_out (
    .clk       (clk),
    .rst_n     (out_rst_n),
    .bit_valid (bit_valid),
    .bit_value (bit_value),
    .halt_req  (halt_req),
    .room      (out_room),
    .idle      (out_idle),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data)
  );

`ifndef SYNTHESIS
  // rst_n is checked as well, since the unit resets hold their power-up value at the first edge
  head_held_before_start: assert property (@(posedge clk) disable iff (!rst_n || !fifo_rst_n)
    step_start |-> $stable(fifo_head));
`endif

endmodule
