module vd_sym_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt_req,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [15:0] sym_data,
  input  logic        pop,
  output logic        not_empty,
  output logic [15:0] head
);

  import vd_pkg::FIFO_DEPTH;

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [FIFO_DEPTH-1:0][15:0] words;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       count_next;
  logic                        space;
  logic                        push;

  assign sym_ready = space & ~halt_req;
  assign push = sym_valid & sym_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      space <= count_next != COUNT_BITS'(FIFO_DEPTH);
    end
  end

  // storage. sym_valid arrives late from the west edge, so it steers only the pointers and
  // the fill level: the free slot at the write pointer takes sym_data in every cycle with
  // space, and keeps it only if the pointer moves on.
  always_ff @(posedge clk) begin
    if (space) begin
      words[write_pointer] <= sym_data;
    end
  end

  // the oldest word has a register of its own for the branch-metric pair sums,
  // which are taken in the cycle before step_start. while the buffer is empty, or
  // holds one word that is popped, the register takes sym_data, which a push keeps.
  always_ff @(posedge clk) begin
    if (pop || count == '0) begin
      if (count <= COUNT_BITS'(1)) begin
        head <= sym_data;
      end else begin
        head <= words[read_pointer + 1'b1];
      end
    end
  end

  assign not_empty = count != '0;

endmodule
