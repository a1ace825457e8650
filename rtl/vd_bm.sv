module vd_bm (
  input  logic                  clk,
  input  logic                  table_load,
  input  logic [15:0]           sym_word,
  input  logic                  sym_signed,
  input  logic [7:0]            read_row,
  input  logic [3:0][14:0]      poly,
  output logic [15:0][5:0]      bm_table,
  output logic [3:0]            row_term
);

  logic [15:0]     sym_offset;
  logic [3:0][4:0] pair_low;
  logic [3:0][4:0] pair_high;
  logic [3:0]      term_read;

  // metric of two symbols against two code bits, where 15 - y is ~y
  function automatic logic [4:0] pair_metric(input logic [7:0] symbols, input logic [1:0] code);
    logic [3:0] first;
    logic [3:0] second;
    first = code[0] ? ~symbols[3:0] : symbols[3:0];
    second = code[1] ? ~symbols[7:4] : symbols[7:4];
    return 5'(first) + 5'(second);
  endfunction

  // two's complement symbols become offset binary with their sign bit inverted.
  // sym_signed is a pclk register that changes only while the core clock is stopped.
  assign sym_offset = sym_word ^ {4{sym_signed, 3'b000}};

  // pair sums of symbols 0 and 1 and of symbols 2 and 3, every cycle. the head of
  // the input buffer holds the word of a step from the cycle before step_start to
  // the pop, so these registers hold that word's sums in cycle 0.
  always_ff @(posedge clk) begin
    for (int code = 0; code < 4; code++) begin
      pair_low[code] <= pair_metric(sym_offset[7:0], 2'(code));
      pair_high[code] <= pair_metric(sym_offset[15:8], 2'(code));
    end
  end

  // metric of every codeword
  always_ff @(posedge clk) begin
    if (table_load) begin
      for (int code = 0; code < 16; code++) begin
        bm_table[code] <= 6'(pair_low[code[1:0]]) + 6'(pair_high[code[3:2]]);
      end
    end
  end

  // row part of the codeword, one cycle behind the read address
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      term_read[i] = ^(poly[i][13:6] & read_row);
    end
  end

  always_ff @(posedge clk) begin
    row_term <= term_read;
  end

endmodule
