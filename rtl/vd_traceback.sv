module vd_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_start,
  input  logic        tb_enable,
  input  logic [6:0]  tb_slot,
  input  logic [13:0] best_state,
  output logic        tb_rd_valid,
  output logic [6:0]  tb_rd_slot,
  output logic [13:1] tb_rd_state,
  input  logic        tb_rd_grant,
  input  logic        tb_rd_bit_valid,
  input  logic [1:0]  tb_rd_bit,
  output logic        bit_valid,
  output logic        bit_value,
  output logic        tb_busy
);

  import vd_pkg::TRACEBACK_READS;
  import vd_pkg::DECISION_SLOTS;

  localparam logic [6:0] READS = 7'(TRACEBACK_READS);
  localparam logic [6:0] LAST_SLOT = 7'(DECISION_SLOTS - 1);

  logic        start;
  logic        requesting;
  logic        granted;
  logic [4:0]  read_stage;
  logic        all_issued;
  logic [6:0]  read_count;
  logic [6:0]  slot;
  logic [6:0]  next_slot;
  logic [13:0] pointer;
  logic        in_flight;
  logic        decision;

  assign start = step_start && tb_enable;
  assign granted = requesting && tb_rd_grant;
  assign all_issued = read_count == READS;
  assign next_slot = (slot == 7'd0) ? LAST_SLOT : slot - 7'd1;

  // a read takes six cycles from its grant to the pointer: the bank's request register,
  // the macro, the two halves of the select, the column register and the pick. the next
  // read is requested three cycles after a grant, before the bit of the read in flight is
  // known, and returns both candidates for its state's bit 0, which the pick chooses from.
  // read_stage[k] is high k + 1 cycles after a grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      read_stage <= '0;
      in_flight <= 1'b0;
      read_count <= '0;
      bit_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[3:0], granted};
      in_flight <= granted | (|read_stage[3:0]);
      // the last pick is the one that leaves no read behind it
      bit_valid <= read_stage == 5'b10000 && all_issued;
      if (start) begin
        requesting <= 1'b1;
      end else if (granted) begin
        requesting <= 1'b0;
      end else if (read_stage[1]) begin
        requesting <= !all_issued;
      end
      if (start) begin
        read_count <= '0;
      end else if (granted) begin
        read_count <= read_count + 7'd1;
      end
    end
  end

  // the pick takes the bits without tb_rd_bit_valid, since the macros that were not
  // read return zeros
  assign decision = pointer[0] ? tb_rd_bit[1] : tb_rd_bit[0];

  // pointer walks back one step per pick, slot one step per grant
  always_ff @(posedge clk) begin
    if (start) begin
      pointer <= best_state;
      slot <= tb_slot;
    end else begin
      if (granted) begin
        slot <= next_slot;
      end
      if (read_stage[4]) begin
        pointer <= {pointer[12:0], decision};
      end
    end
  end

  // while a read is in flight the next state is {pointer[12:0], its bit}, and its
  // upper 13 bits are known. once picked, they are the pointer's own. in_flight is
  // a register copy of |read_stage, to keep the select of this bus short.
  assign tb_rd_valid = requesting;
  assign tb_rd_slot = slot;
  assign tb_rd_state = in_flight ? pointer[12:0] : pointer[13:1];

  // the pointer holds after the last read, so bit 13 is the decoded bit
  assign bit_value = pointer[13];
  assign tb_busy = requesting | (|read_stage) | bit_valid;

`ifndef SYNTHESIS
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !tb_busy);
  bit_in_return_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    tb_rd_bit_valid == read_stage[4]);
  in_flight_copy: assert property (@(posedge clk) disable iff (!rst_n)
    in_flight == |read_stage);
`endif

endmodule
