module vd_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_start,
  input  logic        tb_enable,
  input  logic [6:0]  tb_slot,
  input  logic [13:0] best_state,
  output logic        tb_rd_valid,
  output logic [6:0]  tb_rd_slot,
  output logic [13:0] tb_rd_state,
  input  logic        tb_rd_grant,
  input  logic        tb_rd_bit_valid,
  input  logic        tb_rd_bit,
  output logic        bit_valid,
  output logic        bit_value,
  output logic        tb_busy
);

  import vd_pkg::TRACEBACK_READS;
  import vd_pkg::DECISION_SLOTS;

  localparam logic [6:0] LAST_READ = 7'(TRACEBACK_READS - 1);
  localparam logic [6:0] LAST_SLOT = 7'(DECISION_SLOTS - 1);

  logic        start;
  logic        requesting;
  logic        selecting;
  logic        returning;
  logic        last_read;
  logic [6:0]  read_count;
  logic [6:0]  slot;
  logic [6:0]  next_slot;
  logic [13:0] pointer;

  assign start = step_start && tb_enable;
  assign last_read = read_count == LAST_READ;
  assign next_slot = (slot == 7'd0) ? LAST_SLOT : slot - 7'd1;

  // request, macro and select, return
  // the return cycle takes the bit without tb_rd_bit_valid, which keeps the
  // twenty-way valid tree off the pointer and slot enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      selecting <= 1'b0;
      returning <= 1'b0;
      read_count <= '0;
      bit_valid <= 1'b0;
    end else begin
      bit_valid <= returning && last_read;
      selecting <= requesting && tb_rd_grant;
      returning <= selecting;
      if (start) begin
        requesting <= 1'b1;
      end else if (requesting && tb_rd_grant) begin
        requesting <= 1'b0;
      end else if (returning) begin
        requesting <= !last_read;
      end
      if (start) begin
        read_count <= '0;
      end else if (returning) begin
        read_count <= read_count + 7'd1;
      end
    end
  end

  // pointer walks back one step per read
  always_ff @(posedge clk) begin
    if (start) begin
      pointer <= best_state;
      slot <= tb_slot;
    end else if (returning) begin
      pointer <= {pointer[12:0], tb_rd_bit};
      slot <= next_slot;
    end
  end

  assign tb_rd_valid = requesting;
  assign tb_rd_slot = slot;
  assign tb_rd_state = pointer;

  // the pointer holds after the last read, so bit 13 is the decoded bit
  assign bit_value = pointer[13];
  assign tb_busy = requesting | selecting | returning | bit_valid;

`ifndef SYNTHESIS
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !tb_busy);
  bit_in_return_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    tb_rd_bit_valid == returning);
`endif

endmodule
