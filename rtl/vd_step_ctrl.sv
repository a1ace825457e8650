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

endmodule
