module vd_dec_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_hit,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_hit,
  input  logic [7:0]   read_addr,
  input  logic [7:0]   read_select,
  output logic         read_bit_valid,
  output logic         read_bit
);

  logic         write_pending;
  logic [7:0]   write_addr_q;
  logic         read_enable;
  logic         macro_enable;
  logic [7:0]   macro_addr;
  logic         gated_clk;
  logic [255:0] read_word;
  logic [15:0]  select_high;
  logic [15:0]  select_low;
  logic [15:0]  group_bit;
  logic         select_bit;
  logic         read_pending;

  // write request, registered beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit) begin
      write_addr_q <= write_addr;
    end
  end

  // a read that meets a write on this macro is dropped and retried by the traceback
  assign read_enable = read_hit & ~write_pending;
  assign macro_enable = write_pending | read_enable;
  assign macro_addr = write_pending ? write_addr_q : read_addr;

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

  // the select registers run on the macro clock and load when the macro samples
  // two one-hot nibbles instead of eight bits keep the fan-out of each flop low
  always_ff @(posedge gated_clk) begin
    select_high <= 16'd1 << read_select[7:4];
    select_low <= 16'd1 << read_select[3:0];
  end

  // local 256-to-1 select
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      group_bit[h] = |(read_word[16*h +: 16] & select_low);
    end
  end

  assign select_bit = |(group_bit & select_high);

  // return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bit_valid <= 1'b0;
      read_bit <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_bit_valid <= read_pending;
      read_bit <= read_pending & select_bit;
    end
  end

endmodule
