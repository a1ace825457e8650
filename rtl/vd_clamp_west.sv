module vd_clamp_west (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        isolation_enable,
  input  logic        status_enable,
  input  logic        handshake_enable,
  input  logic        sym_valid,
  input  logic        core_sym_ready,
  input  logic        core_halted,
  input  logic        core_decoding,
  input  logic [13:0] core_scan_out,
  output logic        core_sym_valid,
  output logic        sym_ready,
  output logic        halted,
  output logic        decoding,
  output logic [13:0] scan_out
);

  logic sym_ready_isolated;

  // sym_ready passes the isolation clamp and then the handshake clamp. The
  // two-cycle path of the isolation enable ends at the first gate, and the
  // handshake enable keeps its own single-cycle path to the port.
  vd_clamp u_iso_sym_ready (
    .data_in  (core_sym_ready),
    .enable   (isolation_enable),
    .data_out (sym_ready_isolated)
  );

  vd_clamp u_hs_sym_ready (
    .data_in  (sym_ready_isolated),
    .enable   (handshake_enable),
    .data_out (sym_ready)
  );

  // the core sees sym_valid only while sym_ready can reach the port. It
  // leaves reset three edges before this clamp opens and would otherwise
  // take a word that the source has not handed over.
  vd_clamp u_hs_sym_valid (
    .data_in  (sym_valid),
    .enable   (handshake_enable),
    .data_out (core_sym_valid)
  );

  // status, clamped by the isolation register alone: the power controller reads halted, and
  // an enable that fell with rst_n would change it between clk edges
  vd_clamp u_iso_halted (
    .data_in  (core_halted),
    .enable   (status_enable),
    .data_out (halted)
  );

  vd_clamp u_iso_decoding (
    .data_in  (core_decoding),
    .enable   (status_enable),
    .data_out (decoding)
  );

  // core scan chains
  for (genvar chain = 0; chain < 14; chain++) begin : g_scan
    vd_clamp u_iso_scan_out (
      .data_in  (core_scan_out[chain]),
      .enable   (isolation_enable),
      .data_out (scan_out[chain])
    );
  end

  // isolation switches only after sym_ready has been low for a whole cycle
  isolation_behind_sym_ready : assert property (
    @(posedge clk) disable iff (test_mode || !reset_n)
    $changed(isolation_enable) |-> !$past(sym_ready) && !sym_ready
  );

  // the handshake clamp opens two edges after isolation and closes one before
  handshake_opens_after_isolation : assert property (
    @(posedge clk) disable iff (test_mode || !reset_n)
    $rose(handshake_enable) |-> isolation_enable && $past(isolation_enable) && $past(isolation_enable, 2)
  );

  handshake_closes_before_isolation : assert property (
    @(posedge clk) disable iff (test_mode || !reset_n)
    $fell(isolation_enable) |-> !$past(handshake_enable)
  );

endmodule
