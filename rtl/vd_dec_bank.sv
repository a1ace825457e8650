module vd_dec_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_hit,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_hit,
  input  logic [7:0]   read_addr,
  input  logic [6:0]   read_select,
  output logic         read_bit_valid,
  output logic [1:0]   read_bit
);

  logic         write_pending;
  logic         read_request;
  logic [7:0]   macro_addr;
  logic [6:0]   read_select_q;
  logic [15:0]  select_group;
  logic [7:0]   select_pair;
  logic         macro_enable;
  logic         gated_clk;
  logic [255:0] read_word;
  logic         read_pending;
  logic [15:0]  group_select;
  logic [15:0]  group_word;
  logic         group_valid;
  logic [1:0]   pair_bit;

  // requests, registered beside the macro so that its clock gate is enabled from local flops.
  // no flop of the bank is reset: write_hit and read_hit come from reset registers and are
  // low from the first reset cycle, so the bank is idle a few cycles later, and the core
  // reset stays off the bank enables. a read that meets a write is dropped and retried.
  always_ff @(posedge clk) begin
    write_pending <= write_hit;
    read_request <= read_hit & ~write_hit;
  end

  // the macro takes the address only in the cycle after a hit, so this register needs no hold
  always_ff @(posedge clk) begin
    macro_addr <= write_hit ? write_addr : read_addr;
  end

  always_ff @(posedge clk) begin
    if (read_hit) begin
      read_select_q <= read_select;
    end
  end

  // macro
  assign macro_enable = write_pending | read_request;

  vd_clk_gate u_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  vd_sram_256x256 u_sram (
    .clk   (gated_clk),
    .ce    (macro_enable),
    .we    (write_pending),
    .addr  (macro_addr),
    .wdata (write_data),
    .rdata (read_word)
  );

  // the group select runs on the macro clock and loads when the macro samples, so it
  // launches with the read data. read_select_q holds until the next read of this macro,
  // three cycles after this one, so a write edge in between loads the same select.
  always_ff @(posedge gated_clk) begin
    select_group <= 16'd1 << read_select_q[6:3];
  end

  always_ff @(posedge clk) begin
    select_pair <= 8'd1 << read_select_q[2:0];
  end

  // select, first half: the 16-bit group
  always_ff @(posedge clk) begin
    read_pending <= read_request;
    group_valid <= read_pending;
  end

  always_comb begin
    group_select = '0;
    for (int h = 0; h < 16; h++) begin
      group_select = group_select | (read_word[16*h +: 16] & {16{select_group[h]}});
    end
  end

  always_ff @(posedge clk) begin
    group_word <= group_select;
  end

  // select, second half: the pair, one bit for each value of the state's bit 0
  always_comb begin
    pair_bit = '0;
    for (int p = 0; p < 8; p++) begin
      pair_bit = pair_bit | (group_word[2*p +: 2] & {2{select_pair[p]}});
    end
  end

  // return register, zero unless this macro was read
  always_ff @(posedge clk) begin
    read_bit_valid <= group_valid;
    read_bit <= group_valid ? pair_bit : 2'b00;
  end

endmodule
