module vd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic stage1;
  logic stage2;

  // the only flops without scan: the kit has no scan flop with an asynchronous clear
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  vd_test_mux u_bypass (
    .test_mode        (test_mode),
    .test_value       (reset_n),
    .functional_value (stage2),
    .selected         (reset_sync_n)
  );

endmodule
