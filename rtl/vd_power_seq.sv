module vd_power_seq (
  input  logic       pclk,
  input  logic       reset_n,
  input  logic       power_on,
  input  logic       pwr_ack,
  input  logic       core_on,
  input  logic       core_off,
  output logic       pwr_req,
  output logic       seq_power,
  output logic       seq_run,
  output logic       ack_lost_event,
  output logic [2:0] state,
  output logic       pwr_ack_sync,
  output logic       core_on_sync,
  output logic       core_off_sync
);

  typedef enum logic [2:0] {
    SEQ_OFF      = 3'd0,
    SEQ_REQ      = 3'd1,
    SEQ_UP       = 3'd2,
    SEQ_RUN      = 3'd3,
    SEQ_DOWN     = 3'd4,
    SEQ_DROP     = 3'd5,
    SEQ_ABORT    = 3'd6,
    SEQ_WAIT_LOW = 3'd7
  } seq_state_t;

  seq_state_t state_q;
  seq_state_t state_next;
  logic       pwr_req_q;
  logic       pwr_req_next;
  logic [1:0] run_history;
  logic       core_off_settled;

  // pwr_ack and core_off synchronizers have no reset, since the domain
  // still follows them while it is held in reset
  vd_sync u_sync_pwr_ack (
    .clk      (pclk),
    .reset_n  (1'b1),
    .data_in  (pwr_ack),
    .data_out (pwr_ack_sync)
  );

  vd_sync u_sync_core_off (
    .clk      (pclk),
    .reset_n  (1'b1),
    .data_in  (core_off),
    .data_out (core_off_sync)
  );

  vd_sync u_sync_core_on (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (core_on),
    .data_out (core_on_sync)
  );

  // core_off is taken only after seq_run has been low for three edges. An
  // older sample may predate a power-up that the clk side has just begun.
  always_ff @(posedge pclk) begin
    run_history <= {run_history[0], seq_run};
  end

  assign core_off_settled = core_off_sync && !seq_run && run_history == 2'b00;

  // next state
  always_comb begin
    state_next = state_q;
    ack_lost_event = 1'b0;
    case (state_q)
      SEQ_OFF: begin
        if (power_on && !pwr_ack_sync) begin
          state_next = SEQ_REQ;
        end
      end
      SEQ_REQ: begin
        if (pwr_ack_sync) begin
          state_next = SEQ_UP;
        end
      end
      SEQ_UP: begin
        if (!pwr_ack_sync) begin
          state_next = SEQ_ABORT;
          ack_lost_event = 1'b1;
        end else if (core_on_sync) begin
          state_next = SEQ_RUN;
        end
      end
      SEQ_RUN: begin
        if (!pwr_ack_sync) begin
          state_next = SEQ_ABORT;
          ack_lost_event = 1'b1;
        end else if (!power_on) begin
          state_next = SEQ_DOWN;
        end
      end
      SEQ_DOWN: begin
        if (!pwr_ack_sync) begin
          state_next = SEQ_ABORT;
          ack_lost_event = 1'b1;
        end else if (core_off_settled) begin
          state_next = SEQ_DROP;
        end
      end
      SEQ_DROP: begin
        state_next = SEQ_WAIT_LOW;
      end
      SEQ_ABORT: begin
        if (core_off_settled) begin
          state_next = SEQ_WAIT_LOW;
        end
      end
      SEQ_WAIT_LOW: begin
        if (!pwr_ack_sync) begin
          state_next = SEQ_OFF;
        end
      end
    endcase
  end

  // ABORT keeps pwr_req as it is, since a reset may already have dropped it
  always_comb begin
    case (state_next)
      SEQ_OFF, SEQ_WAIT_LOW: pwr_req_next = 1'b0;
      SEQ_ABORT: pwr_req_next = pwr_req_q;
      default: pwr_req_next = 1'b1;
    endcase
  end

  // a reset holds the sequencer in ABORT and drops pwr_req once the core is off
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state_q   <= SEQ_ABORT;
      pwr_req_q <= pwr_req_q && !core_off_settled;
      seq_power <= 1'b0;
      seq_run   <= 1'b0;
    end else begin
      state_q   <= state_next;
      pwr_req_q <= pwr_req_next;
      seq_power <= state_next inside {SEQ_UP, SEQ_RUN, SEQ_DOWN};
      seq_run   <= state_next inside {SEQ_UP, SEQ_RUN};
    end
  end

  assign pwr_req = pwr_req_q;
  assign state = state_q;

endmodule
