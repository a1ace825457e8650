module vd_step_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fifo_not_empty,
  input  logic       out_room,
  input  logic       out_idle,
  input  logic       tb_busy,
  input  logic       halt_req,
  output logic       step_start,
  // a copy of step_start for the enables of the branch-metric table, kept apart through synthesis
  (* keep *) output logic table_load,
  output logic [8:0] step_cycle,
  // a copy of step_cycle[7:0] for the row term of the branch metrics, kept apart through synthesis
  (* keep *) output logic [7:0] term_row,
  output logic       step_first,
  output logic [6:0] step_slot,
  output logic       tb_enable,
  output logic [6:0] tb_slot,
  output logic       halted,
  output logic       decoding
);

  import vd_pkg::STEP_CYCLES;
  import vd_pkg::DECISION_SLOTS;

  localparam logic [8:0] LAST_CYCLE = 9'(STEP_CYCLES - 1);
  localparam logic [8:0] IDLE_CYCLE = 9'(STEP_CYCLES);
  localparam logic [6:0] LAST_SLOT = 7'(DECISION_SLOTS - 1);
  localparam logic [6:0] TRACEBACK_STEP = 7'(DECISION_SLOTS);
  localparam logic [6:0] COUNT_LIMIT = 7'(DECISION_SLOTS + 1);

  // steps started since reset, saturating once step 80 has started
  logic [6:0] step_count;
  logic       go;

  // the start is decided one cycle ahead, in the last cycle of the running
  // step, to give a registered step_start exactly STEP_CYCLES after the last
  assign go = (step_cycle >= LAST_CYCLE) & fifo_not_empty & out_room & ~tb_busy & ~halt_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_start <= 1'b0;
      table_load <= 1'b0;
      step_cycle <= IDLE_CYCLE;
      term_row <= '0;
      step_first <= 1'b0;
      step_slot <= LAST_SLOT;
      tb_enable <= 1'b0;
      tb_slot <= LAST_SLOT;
      step_count <= '0;
      halted <= 1'b0;
      decoding <= 1'b0;
    end else begin
      step_start <= go;
      table_load <= go;

      // cycle counter, parked at IDLE_CYCLE between steps
      if (go) begin
        step_cycle <= '0;
      end else if (step_cycle != IDLE_CYCLE) begin
        step_cycle <= step_cycle + 1'b1;
      end

      // the row term is read in cycles 0 to 255 only, so the copy waits at 0 from cycle 256
      // on and needs no start from go, whose inputs come from across the core
      term_row <= step_cycle[8] ? 8'd0 : term_row + 1'b1;

      // per-step state
      if (go) begin
        step_first <= step_count == '0;
        tb_enable <= step_count >= TRACEBACK_STEP;
        tb_slot <= step_slot;
        step_slot <= (step_slot == LAST_SLOT) ? '0 : step_slot + 1'b1;
        if (step_count != COUNT_LIMIT) begin
          step_count <= step_count + 1'b1;
        end
      end

      // status
      if (step_cycle == LAST_CYCLE && step_count >= TRACEBACK_STEP) begin
        decoding <= 1'b1;
      end
      halted <= halt_req & (step_cycle == IDLE_CYCLE) & out_idle;
    end
  end

`ifndef SYNTHESIS
  term_row_follows: assert property (@(posedge clk) disable iff (!rst_n)
    !step_cycle[8] |-> term_row == step_cycle[7:0]);
`endif

endmodule
