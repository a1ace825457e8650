module vd_acs_array (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pm_valid,
  input  logic [7:0]             pm_row,
  input  logic [63:0][15:0]      pm_data,
  input  logic [3:0]             row_term,
  input  logic [15:0][5:0]       bm_table,
  input  logic [3:0][14:0]       poly,
  output logic                   row_valid,
  output logic [7:0]             row,
  output logic [63:0][15:0]      new_metric,
  output logic [31:0]            dec_lo,
  output logic [31:0]            dec_hi
);

  logic       sum_valid;
  logic [7:0] sum_row;

  // row tags of the sum and select stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      sum_valid <= pm_valid;
      row_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= pm_row;
    row <= sum_row;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    vd_acs_slice #(
      .SLICE (slice)
    ) u_slice (
      .clk           (clk),
      .sum_enable    (pm_valid),
      .select_enable (sum_valid),
      .metric        (pm_data[16*slice +: 16]),
      .row_term      (row_term),
      .bm_table      (bm_table),
      .poly          (poly),
      .new_low       (new_metric[8*slice +: 8]),
      .new_high      (new_metric[32+8*slice +: 8]),
      .decision_low  (dec_lo[8*slice +: 8]),
      .decision_high (dec_hi[8*slice +: 8])
    );
  end

endmodule
