module vd_acs_slice #(
  parameter int SLICE = 0
) (
  input  logic                   clk,
  input  logic                   sum_enable,
  input  logic                   select_enable,
  input  logic [15:0][15:0]      metric,
  input  logic [3:0]             row_term,
  input  logic [15:0][5:0]       bm_table,
  input  logic [3:0][14:0]       poly,
  output logic [7:0][15:0]       new_low,
  output logic [7:0][15:0]       new_high,
  output logic [7:0]             decision_low,
  output logic [7:0]             decision_high
);

  for (genvar unit = 0; unit < 8; unit++) begin : g_unit
    vd_acs_unit #(
      .BUTTERFLY (8 * SLICE + unit)
    ) u_unit (
      .clk           (clk),
      .sum_enable    (sum_enable),
      .select_enable (select_enable),
      .metric_even   (metric[2*unit]),
      .metric_odd    (metric[2*unit+1]),
      .row_term      (row_term),
      .bm_table      (bm_table),
      .poly          (poly),
      .new_low       (new_low[unit]),
      .new_high      (new_high[unit]),
      .decision_low  (decision_low[unit]),
      .decision_high (decision_high[unit])
    );
  end

endmodule
