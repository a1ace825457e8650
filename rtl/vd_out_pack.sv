module vd_out_pack (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bit_valid,
  input  logic       bit_value,
  input  logic       halt_req,
  output logic       room,
  output logic       idle,
  output logic       dec_valid,
  input  logic       dec_ready,
  output logic [7:0] dec_data
);

  import vd_pkg::OUT_BYTES;

  localparam logic [2:0] FULL = 3'(OUT_BYTES);

  logic [2:0]             bit_count;
  logic [6:0]             partial;
  logic                   push;
  logic                   pop;
  logic [7:0]             new_byte;
  logic [2:0]             count;
  logic [2:0]             count_kept;
  logic [2:0]             count_popped;
  logic [2:0]             count_next;
  logic                   valid_kept;
  logic                   valid_popped;
  logic [OUT_BYTES*8-1:0] fifo;
  logic [OUT_BYTES*8-1:0] fifo_kept;
  logic [OUT_BYTES*8-1:0] fifo_popped;
  logic [OUT_BYTES*8-1:0] fifo_next;

  // byte packer, earliest bit ends in bit 7
  assign push = bit_valid && bit_count == 3'd7;
  assign new_byte = {partial, bit_value};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_count <= '0;
    end else if (bit_valid) begin
      bit_count <= bit_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (bit_valid) begin
      partial <= {partial[5:0], bit_value};
    end
  end

  // output buffer, head in the low byte; both outcomes of a pop are built from registers
  // and dec_ready picks one last, since it arrives late from the east edge
  assign pop = dec_valid && dec_ready;
  assign count_kept = count + 3'(push);
  assign count_popped = count_kept - 3'd1;
  assign count_next = pop ? count_popped : count_kept;

  // a loop of constant slices rather than a part-select at a variable base, which one
  // netlist reader takes with a negative base and then writes the wrong byte
  always_comb begin
    fifo_kept = fifo;
    fifo_popped = {8'd0, fifo[OUT_BYTES*8-1:8]};
    for (int slot = 0; slot < OUT_BYTES; slot++) begin
      if (push && count == 3'(slot)) begin
        fifo_kept[8*slot +: 8] = new_byte;
      end
      if (push && count == 3'(slot + 1)) begin
        fifo_popped[8*slot +: 8] = new_byte;
      end
    end
  end

  assign fifo_next = pop ? fifo_popped : fifo_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      fifo <= '0;
    end else begin
      count <= count_next;
      fifo <= fifo_next;
    end
  end

  // under halt the offered byte stays until taken, and no other byte is offered. Both
  // outcomes are built from registers, and the pop picks one last.
  assign valid_kept = halt_req ? dec_valid : count_kept != 3'd0;
  assign valid_popped = !halt_req && count_popped != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= pop ? valid_popped : valid_kept;
    end
  end

  assign dec_data = fifo[7:0];
  assign room = count != FULL;
  assign idle = halt_req && !dec_valid;

`ifndef SYNTHESIS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push && !pop |-> count != FULL);
`endif

endmodule
