module vd_power_ctrl (
  input  logic clk,
  input  logic reset_n,
  input  logic seq_power,
  input  logic seq_run,
  input  logic halted,
  output logic core_clock_enable,
  output logic core_reset_n,
  output logic isolation_open,
  // equal copies for the two edges of the block, kept apart through synthesis
  (* keep *) output logic handshake_open_west,
  (* keep *) output logic handshake_open_east,
  output logic halt_req,
  output logic core_on,
  output logic core_off
);

  typedef enum logic [2:0] {
    CTRL_OFF   = 3'd0,
    CTRL_RESET = 3'd1,
    CTRL_WAKE  = 3'd2,
    CTRL_OPEN  = 3'd3,
    CTRL_ON    = 3'd4,
    CTRL_HALT  = 3'd5,
    CTRL_CLOSE = 3'd6,
    CTRL_STOP  = 3'd7
  } ctrl_state_t;

  localparam logic [3:0] RESET_LAST = 4'd15;
  localparam logic [3:0] OPEN_LAST = 4'd1;
  localparam logic [3:0] STOP_LAST = 4'd1;

  logic        power;
  logic        run;
  ctrl_state_t state_q;
  ctrl_state_t state_next;
  logic [3:0]  count_q;
  logic [3:0]  count_next;

  // requests from the sequencer
  vd_sync u_sync_power (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (seq_power),
    .data_out (power)
  );

  vd_sync u_sync_run (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (seq_run),
    .data_out (run)
  );

  // next state
  always_comb begin
    state_next = state_q;
    case (state_q)
      CTRL_OFF: begin
        if (power && run) begin
          state_next = CTRL_RESET;
        end
      end
      CTRL_RESET: begin
        if (!power) begin
          state_next = CTRL_STOP;
        end else if (count_q == RESET_LAST) begin
          state_next = CTRL_WAKE;
        end
      end
      CTRL_WAKE: begin
        if (!power) begin
          state_next = CTRL_STOP;
        end else begin
          state_next = CTRL_OPEN;
        end
      end
      CTRL_OPEN: begin
        if (!power) begin
          state_next = CTRL_STOP;
        end else if (count_q == OPEN_LAST) begin
          state_next = CTRL_ON;
        end
      end
      CTRL_ON: begin
        if (!power) begin
          state_next = CTRL_CLOSE;
        end else if (!run) begin
          state_next = CTRL_HALT;
        end
      end
      CTRL_HALT: begin
        if (!power || halted) begin
          state_next = CTRL_CLOSE;
        end
      end
      CTRL_CLOSE: begin
        state_next = CTRL_STOP;
      end
      CTRL_STOP: begin
        if (count_q == STOP_LAST) begin
          state_next = CTRL_OFF;
        end
      end
    endcase
  end

  // cycle count within a timed state
  always_comb begin
    if (state_next != state_q) begin
      count_next = '0;
    end else if (state_q inside {CTRL_RESET, CTRL_OPEN, CTRL_STOP}) begin
      count_next = count_q + 4'd1;
    end else begin
      count_next = count_q;
    end
  end

  // state and controls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q             <= CTRL_OFF;
      count_q             <= '0;
      core_clock_enable   <= 1'b0;
      core_reset_n        <= 1'b0;
      isolation_open      <= 1'b0;
      handshake_open_west <= 1'b0;
      handshake_open_east <= 1'b0;
      halt_req            <= 1'b0;
      core_on             <= 1'b0;
      core_off            <= 1'b1;
    end else begin
      state_q             <= state_next;
      count_q             <= count_next;
      core_clock_enable   <= state_next != CTRL_OFF;
      core_reset_n        <= state_next inside {CTRL_WAKE, CTRL_OPEN, CTRL_ON, CTRL_HALT, CTRL_CLOSE};
      isolation_open      <= state_next inside {CTRL_OPEN, CTRL_ON, CTRL_HALT, CTRL_CLOSE};
      handshake_open_west <= state_next inside {CTRL_ON, CTRL_HALT};
      handshake_open_east <= state_next inside {CTRL_ON, CTRL_HALT};
      halt_req            <= state_next == CTRL_HALT || (state_next == CTRL_CLOSE && halt_req);
      core_on             <= state_next inside {CTRL_ON, CTRL_HALT};
      core_off            <= state_next == CTRL_OFF;
    end
  end

endmodule
