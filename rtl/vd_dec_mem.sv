module vd_dec_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        row_valid,
  input  logic [7:0]  row,
  input  logic [31:0] dec_lo,
  input  logic [31:0] dec_hi,
  input  logic [6:0]  step_slot,
  input  logic        tb_rd_valid,
  input  logic [6:0]  tb_rd_slot,
  input  logic [13:0] tb_rd_state,
  output logic        tb_rd_grant,
  output logic        tb_rd_bit_valid,
  output logic        tb_rd_bit
);

  import vd_pkg::DECISION_MACROS;
  import vd_pkg::DECISION_SLOTS;

  localparam int COLUMNS = 5;
  localparam int COLUMN_BANKS = DECISION_MACROS / COLUMNS;
  localparam int HOLD_ROWS = 3;

  // rows 0 to 2 of a word wait here for row 3
  logic [HOLD_ROWS-1:0]       hold_clk;
  logic [HOLD_ROWS-1:0][31:0] hold_lo;
  logic [HOLD_ROWS-1:0][31:0] hold_hi;

  for (genvar k = 0; k < HOLD_ROWS; k++) begin : g_hold
    vd_clk_gate u_gate (
      .clk         (clk),
      .enable      (row_valid && row[1:0] == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[k])
    );

    always_ff @(posedge hold_clk[k]) begin
      hold_lo[k] <= dec_lo;
      hold_hi[k] <= dec_hi;
    end
  end

  // write stage 1, at the packer
  logic         word_done;
  logic         word_clk;
  logic         write_valid;
  logic [4:0]   write_macro;
  logic [7:0]   write_addr;
  logic [255:0] write_word;

  assign word_done = row_valid && row[1:0] == 2'd3;

  vd_clk_gate u_word_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_done;
    end
  end

  // bit {n[13], n[6:0]} of word n[12:7], where n[6:5] is the row within the word
  always_ff @(posedge word_clk) begin
    write_macro <= step_slot[6:2];
    write_addr <= {step_slot[1:0], row[7:2]};
    write_word <= {dec_hi, hold_hi[2], hold_hi[1], hold_hi[0], dec_lo, hold_lo[2], hold_lo[1], hold_lo[0]};
  end

  // write stage 2, one data register per column of four macros
  logic [COLUMNS-1:0]        column_clk;
  logic [COLUMNS-1:0][255:0] column_word;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    vd_clk_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_macro[4:2] == 3'(c)),
      .test_enable (scan_en),
      .gated_clk   (column_clk[c])
    );

    always_ff @(posedge column_clk[c]) begin
      column_word[c] <= write_word;
    end
  end

  // copy of the bank write requests, kept at the center for the grant
  logic       macro_busy;
  logic [4:0] busy_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_busy <= 1'b0;
    end else begin
      macro_busy <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    busy_macro <= write_macro;
  end

  // traceback read, straight from the traceback registers to the macro pins
  logic [4:0] read_macro;
  logic [7:0] read_addr;
  logic [7:0] read_select;

  assign read_macro = tb_rd_slot[6:2];
  assign read_addr = {tb_rd_slot[1:0], tb_rd_state[12:7]};
  assign read_select = {tb_rd_state[13], tb_rd_state[6:0]};
  assign tb_rd_grant = tb_rd_valid && !(macro_busy && busy_macro == read_macro);

  // macros
  logic [DECISION_MACROS-1:0] bank_bit_valid;
  logic [DECISION_MACROS-1:0] bank_bit;

  for (genvar i = 0; i < DECISION_MACROS; i++) begin : g_bank
    vd_dec_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .write_hit      (write_valid && write_macro == 5'(i)),
      .write_addr     (write_addr),
      .write_data     (column_word[i / COLUMN_BANKS]),
      .read_hit       (tb_rd_valid && read_macro == 5'(i)),
      .read_addr      (read_addr),
      .read_select    (read_select),
      .read_bit_valid (bank_bit_valid[i]),
      .read_bit       (bank_bit[i])
    );
  end

  // return to the traceback
  assign tb_rd_bit_valid = |bank_bit_valid;
  assign tb_rd_bit = |bank_bit;

`ifndef SYNTHESIS
  read_slot_range: assert property (@(posedge clk) disable iff (!rst_n)
    tb_rd_valid |-> tb_rd_slot < 7'(DECISION_SLOTS));
  read_slot_not_written: assert property (@(posedge clk) disable iff (!rst_n)
    tb_rd_valid |-> tb_rd_slot != step_slot);
  single_return: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(bank_bit_valid));
`endif

endmodule
