module vd_acs_unit #(
  parameter int BUTTERFLY = 0
) (
  input  logic                   clk,
  input  logic                   sum_enable,
  input  logic                   select_enable,
  input  logic [15:0]            metric_even,
  input  logic [15:0]            metric_odd,
  input  logic [3:0]             row_term,
  input  logic [15:0][5:0]       bm_table,
  input  logic [3:0][14:0]       poly,
  output logic [15:0]            new_low,
  output logic [15:0]            new_high,
  output logic                   decision_low,
  output logic                   decision_high
);

  localparam logic [4:0] LANE_TERM = 5'(BUTTERFLY);

  logic [3:0]  constant_term;
  logic [3:0]  tap_b;
  logic [3:0]  tap_u;
  logic [3:0]  code_even_low;
  logic [3:0]  code_odd_low;
  logic [3:0]  code_even_high;
  logic [3:0]  code_odd_high;
  logic [5:0]  bm_even_low;
  logic [5:0]  bm_odd_low;
  logic [5:0]  bm_even_high;
  logic [5:0]  bm_odd_high;
  logic [15:0] sum_even_low;
  logic [15:0] sum_odd_low;
  logic [15:0] sum_even_high;
  logic [15:0] sum_odd_high;
  logic        odd_wins_low;
  logic        odd_wins_high;

  // codewords of the four branches. the constant term depends on the polynomials
  // alone, which hold still while the core runs, so it is registered.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      constant_term[i] <= ^(poly[i][5:1] & LANE_TERM);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tap_b[i] = poly[i][0];
      tap_u[i] = poly[i][14];
    end
  end

  assign code_even_low = row_term ^ constant_term;
  assign code_odd_low = row_term ^ constant_term ^ tap_b;
  assign code_even_high = row_term ^ constant_term ^ tap_u;
  assign code_odd_high = row_term ^ constant_term ^ tap_b ^ tap_u;

  // the row term comes a cycle ahead of the metrics, so the table lookup is
  // registered beside the read data and the add stage holds only the adder
  always_ff @(posedge clk) begin
    bm_even_low <= bm_table[code_even_low];
    bm_odd_low <= bm_table[code_odd_low];
    bm_even_high <= bm_table[code_even_high];
    bm_odd_high <= bm_table[code_odd_high];
  end

  // add
  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum_even_low <= metric_even + 16'(bm_even_low);
      sum_odd_low <= metric_odd + 16'(bm_odd_low);
      sum_even_high <= metric_even + 16'(bm_even_high);
      sum_odd_high <= metric_odd + 16'(bm_odd_high);
    end
  end

  // compare and select, a tie keeps the even predecessor
  assign odd_wins_low = 1'((sum_odd_low - sum_even_low) >> 15);
  assign odd_wins_high = 1'((sum_odd_high - sum_even_high) >> 15);

  always_ff @(posedge clk) begin
    if (select_enable) begin
      new_low <= odd_wins_low ? sum_odd_low : sum_even_low;
      new_high <= odd_wins_high ? sum_odd_high : sum_even_high;
      decision_low <= odd_wins_low;
      decision_high <= odd_wins_high;
    end
  end

endmodule
