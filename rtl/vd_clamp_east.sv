module vd_clamp_east (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_mode,
  input  logic       isolation_enable,
  input  logic       handshake_enable,
  input  logic       core_dec_valid,
  input  logic [7:0] core_dec_data,
  output logic       dec_valid,
  output logic [7:0] dec_data
);

  logic handshake_open;

  // test_mode opens the clamp here, beside it, so that the single-cycle enable from the
  // east register does not turn back to the west strip
  assign handshake_open = handshake_enable || test_mode;

  logic dec_valid_isolated;

  // dec_valid passes the isolation clamp and then the handshake clamp, as
  // sym_ready does at the west edge
  vd_clamp u_iso_dec_valid (
    .data_in  (core_dec_valid),
    .enable   (isolation_enable),
    .data_out (dec_valid_isolated)
  );

  vd_clamp u_hs_dec_valid (
    .data_in  (dec_valid_isolated),
    .enable   (handshake_open),
    .data_out (dec_valid)
  );

  // data. rst_n closes isolation with no clock edge, and dec_valid passes one clamp more than
  // the data. Each data clamp is therefore held open by the clamped dec_valid, so an offered
  // byte stays whole until dec_valid has fallen and only then clamps to 0.
  logic [7:0] data_enable;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_data
    vd_clamp_hold u_hold_dec_data (
      .enable_in  (isolation_enable),
      .hold       (dec_valid),
      .enable_out (data_enable[bit_index])
    );

    vd_clamp u_iso_dec_data (
      .data_in  (core_dec_data[bit_index]),
      .enable   (data_enable[bit_index]),
      .data_out (dec_data[bit_index])
    );
  end

  // an offered byte passes whole, and the data reads 0 behind a closed isolation and a low dec_valid
  data_passes_while_valid : assert property (
    @(posedge clk) disable iff (test_mode)
    dec_valid |-> dec_data == core_dec_data
  );

  data_clamped_behind_valid : assert property (
    @(posedge clk) disable iff (test_mode)
    !isolation_enable && !dec_valid |-> dec_data == '0
  );

  // isolation switches only after dec_valid has been low for a whole cycle
  isolation_behind_dec_valid : assert property (
    @(posedge clk) disable iff (test_mode || !reset_n)
    $changed(isolation_enable) |-> !$past(dec_valid) && !dec_valid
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
