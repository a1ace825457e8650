module vd_aon (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        pwr_req,
  input  logic        pwr_ack,
  output logic        core_clk,
  output logic        core_rst_n,
  output logic [14:0] poly0,
  output logic [14:0] poly1,
  output logic [14:0] poly2,
  output logic [14:0] poly3,
  output logic        sym_signed,
  output logic        halt_req,
  input  logic        halted,
  input  logic        decoding,
  output logic        clk_reset_n,
  output logic        isolation_enable,
  output logic        status_enable,
  output logic        handshake_enable_west,
  output logic        handshake_enable_east
);

  logic       pclk_reset_n;
  logic       power_on;
  logic       ack_lost_event;
  logic [2:0] seq_state;
  logic       seq_power;
  logic       seq_run;
  logic       pwr_req_q;
  logic       pwr_ack_sync;
  logic       core_on;
  logic       core_off;
  logic       core_on_sync;
  logic       core_off_sync;
  logic       core_clock_enable;
  logic       core_reset_n;
  logic       isolation_open;
  logic       handshake_open_west;
  logic       handshake_open_east;

  // resets
  vd_reset_sync u_clk_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (clk_reset_n)
  );

  vd_reset_sync u_pclk_reset_sync (
    .clk          (pclk),
    .reset_n      (presetn),
    .test_mode    (test_mode),
    .reset_sync_n (pclk_reset_n)
  );

  // apb registers
  vd_apb_regs u_apb_regs (
    .pclk           (pclk),
    .reset_n        (pclk_reset_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .seq_state      (seq_state),
    .ack_lost_event (ack_lost_event),
    .pwr_req        (pwr_req),
    .pwr_ack        (pwr_ack_sync),
    .core_on        (core_on_sync),
    .core_off       (core_off_sync),
    .halted         (halted),
    .decoding       (decoding),
    .power_on       (power_on),
    .poly0          (poly0),
    .poly1          (poly1),
    .poly2          (poly2),
    .poly3          (poly3),
    .sym_signed     (sym_signed)
  );

  // power sequencer
  vd_power_seq u_power_seq (
    .pclk           (pclk),
    .reset_n        (pclk_reset_n),
    .power_on       (power_on),
    .pwr_ack        (pwr_ack),
    .core_on        (core_on),
    .core_off       (core_off),
    .pwr_req        (pwr_req_q),
    .seq_power      (seq_power),
    .seq_run        (seq_run),
    .ack_lost_event (ack_lost_event),
    .state          (seq_state),
    .pwr_ack_sync   (pwr_ack_sync),
    .core_on_sync   (core_on_sync),
    .core_off_sync  (core_off_sync)
  );

  // core power control
  vd_power_ctrl u_power_ctrl (
    .clk                 (clk),
    .reset_n             (clk_reset_n),
    .seq_power           (seq_power),
    .seq_run             (seq_run),
    .halted              (halted),
    .core_clock_enable   (core_clock_enable),
    .core_reset_n        (core_reset_n),
    .isolation_open      (isolation_open),
    .handshake_open_west (handshake_open_west),
    .handshake_open_east (handshake_open_east),
    .halt_req            (halt_req),
    .core_on             (core_on),
    .core_off            (core_off)
  );

  // core clock and reset
  vd_clk_gate u_core_clk_gate (
    .clk         (clk),
    .enable      (core_clock_enable || test_mode),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  vd_test_mux u_core_reset_bypass (
    .test_mode        (test_mode),
    .test_value       (rst_n),
    .functional_value (core_reset_n),
    .selected         (core_rst_n)
  );

  // rst_n itself gates isolation, so rst_n low closes every clamp at once without a
  // clock edge; the handshake enables stay plain registers, timed in one cycle to both edges
  assign isolation_enable = test_mode || (isolation_open && rst_n);

  // the status clamps take the register alone, so that the status bits change only at a clk
  // edge and rst_n reaches the power controller only through its reset synchronizer
  assign status_enable = test_mode || isolation_open;
  assign handshake_enable_west = test_mode || handshake_open_west;
  assign handshake_enable_east = handshake_open_east;

  // the reset ports hold pwr_req low from power-on, before either clock runs
  assign pwr_req = test_mode || (pwr_req_q && (rst_n || presetn));

  // always-on chains, driven after scan insertion
  assign scan_out = '0;

endmodule
