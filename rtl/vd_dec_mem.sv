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
  input  logic [13:1] tb_rd_state,
  output logic        tb_rd_grant,
  output logic        tb_rd_bit_valid,
  output logic [1:0]  tb_rd_bit
);

  import vd_pkg::DECISION_MACROS;
  import vd_pkg::DECISION_SLOTS;

  localparam int COLUMNS = 5;
  localparam int COLUMN_BANKS = DECISION_MACROS / COLUMNS;
  localparam int HOLD_ROWS = 3;

  // rows are registered on arrival, so that the hold and word clock gates below are
  // enabled from flops of this unit rather than from the row count of the array
  logic [3:0]  row_load;
  logic [5:0]  row_word;
  logic [31:0] row_lo;
  logic [31:0] row_hi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_load <= '0;
    end else begin
      row_load <= row_valid ? 4'd1 << row[1:0] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    row_word <= row[7:2];
    row_lo <= dec_lo;
    row_hi <= dec_hi;
  end

  // rows 0 to 2 of a word wait here for row 3
  logic [HOLD_ROWS-1:0]       hold_clk;
  logic [HOLD_ROWS-1:0][31:0] hold_lo;
  logic [HOLD_ROWS-1:0][31:0] hold_hi;

  for (genvar k = 0; k < HOLD_ROWS; k++) begin : g_hold
    vd_clk_gate u_gate (
      .clk         (clk),
      .enable      (row_load[k]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[k])
    );

    always_ff @(posedge hold_clk[k]) begin
      hold_lo[k] <= row_lo;
      hold_hi[k] <= row_hi;
    end
  end

  // write stage 1, at the packer
  logic         word_clk;
  logic         write_valid;
  logic [4:0]   write_macro;
  logic [7:0]   write_addr;
  logic [255:0] write_word;

  vd_clk_gate u_word_gate (
    .clk         (clk),
    .enable      (row_load[3]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= row_load[3];
    end
  end

  // bit {n[13], n[6:0]} of word n[12:7], where n[6:5] is the row within the word
  always_ff @(posedge word_clk) begin
    write_macro <= step_slot[6:2];
    write_addr <= {step_slot[1:0], row_word};
    write_word <= {row_hi, hold_hi[2], hold_hi[1], hold_hi[0], row_lo, hold_lo[2], hold_lo[1], hold_lo[0]};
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

  // traceback read request, registered in the bank. the write that takes the macro in the
  // bank's next cycle is the one in write stage 1 now, and it wins.
  logic [4:0] read_macro;
  logic [7:0] read_addr;
  logic [6:0] read_select;

  assign read_macro = tb_rd_slot[6:2];
  assign read_addr = {tb_rd_slot[1:0], tb_rd_state[12:7]};
  assign read_select = {tb_rd_state[13], tb_rd_state[6:1]};
  assign tb_rd_grant = tb_rd_valid && !(write_valid && write_macro == read_macro);

  // macros
  logic [DECISION_MACROS-1:0] bank_bit_valid;
  logic [DECISION_MACROS-1:0][1:0] bank_bit;

  for (genvar i = 0; i < DECISION_MACROS; i++) begin : g_bank
    vd_dec_bank u_bank (
      .clk            (clk),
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

  // return to the traceback, through a register for each column of four macros, which
  // splits the way from the banks to the pointer over two cycles
  logic [COLUMNS-1:0][1:0] column_select;
  logic [COLUMNS-1:0][1:0] column_bit;

  always_comb begin
    column_select = '0;
    for (int i = 0; i < DECISION_MACROS; i++) begin
      column_select[i / COLUMN_BANKS] = column_select[i / COLUMN_BANKS] | bank_bit[i];
    end
  end

  always_ff @(posedge clk) begin
    column_bit <= column_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_rd_bit_valid <= 1'b0;
    end else begin
      tb_rd_bit_valid <= |bank_bit_valid;
    end
  end

  always_comb begin
    tb_rd_bit = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      tb_rd_bit = tb_rd_bit | column_bit[c];
    end
  end

`ifndef SYNTHESIS
  read_slot_range: assert property (@(posedge clk) disable iff (!rst_n)
    tb_rd_valid |-> tb_rd_slot < 7'(DECISION_SLOTS));
  read_slot_not_written: assert property (@(posedge clk) disable iff (!rst_n)
    tb_rd_valid |-> tb_rd_slot != step_slot);
  single_return: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(bank_bit_valid));
`endif

endmodule
