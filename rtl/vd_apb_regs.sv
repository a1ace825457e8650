module vd_apb_regs (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic [2:0]  seq_state,
  input  logic        ack_lost_event,
  input  logic        pwr_req,
  input  logic        pwr_ack,
  input  logic        core_on,
  input  logic        core_off,
  input  logic        halted,
  input  logic        decoding,
  output logic        power_on,
  output logic [14:0] poly0,
  output logic [14:0] poly1,
  output logic [14:0] poly2,
  output logic [14:0] poly3,
  output logic        sym_signed
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [7:0] ADDR_POLY_ROW = 8'h01;
  localparam logic [2:0] SEQ_OFF = 3'd0;
  localparam int ACK_LOST_BIT = 4;

  logic        access;
  logic        select_ctrl;
  logic        select_status;
  logic        select_config;
  logic        select_poly;
  logic [1:0]  poly_index;
  logic        refused;
  logic        write;
  logic        ack_lost;
  logic        halted_sync;
  logic        decoding_sync;
  logic [14:0] poly [4];
  logic [31:0] status;
  logic [31:0] read_data;

  assign pready = reset_n;
  assign access = psel && penable && reset_n;

  // address decode
  assign select_ctrl = paddr == ADDR_CTRL;
  assign select_status = paddr == ADDR_STATUS;
  assign select_config = paddr == ADDR_CONFIG;
  assign select_poly = paddr[11:4] == ADDR_POLY_ROW && paddr[1:0] == 2'b00;
  assign poly_index = paddr[3:2];

  assign refused = !(select_ctrl || select_status || select_config || select_poly)
    || (pwrite && (select_config || select_poly) && seq_state != SEQ_OFF);
  assign write = access && pwrite && !refused;
  assign pslverr = access && refused;

  // sequencer events take priority over a write in the same cycle
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      power_on <= 1'b0;
    end else if (ack_lost_event) begin
      power_on <= 1'b0;
    end else if (write && select_ctrl) begin
      power_on <= pwdata[0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      ack_lost <= 1'b0;
    end else if (ack_lost_event) begin
      ack_lost <= 1'b1;
    end else if (write && select_status && pwdata[ACK_LOST_BIT]) begin
      ack_lost <= 1'b0;
    end
  end

  // polynomials
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      poly[0] <= vd_pkg::POLY0_RESET;
      poly[1] <= vd_pkg::POLY1_RESET;
      poly[2] <= vd_pkg::POLY2_RESET;
      poly[3] <= vd_pkg::POLY3_RESET;
    end else if (write && select_poly) begin
      poly[poly_index] <= pwdata[14:0];
    end
  end

  // symbol format, written like the polynomials only while the core is off
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      sym_signed <= 1'b0;
    end else if (write && select_config) begin
      sym_signed <= pwdata[0];
    end
  end

  assign poly0 = poly[0];
  assign poly1 = poly[1];
  assign poly2 = poly[2];
  assign poly3 = poly[3];

  // core status bits
  vd_sync u_sync_halted (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (halted),
    .data_out (halted_sync)
  );

  vd_sync u_sync_decoding (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (decoding),
    .data_out (decoding_sync)
  );

  // read data
  assign status = {21'd0, seq_state, 1'b0, decoding_sync, halted_sync, ack_lost, core_off, core_on, pwr_ack, pwr_req};

  always_comb begin
    read_data = '0;
    if (select_ctrl) begin
      read_data[0] = power_on;
    end
    if (select_status) begin
      read_data = status;
    end
    if (select_config) begin
      read_data[0] = sym_signed;
    end
    if (select_poly) begin
      read_data[14:0] = poly[poly_index];
    end
  end

  assign prdata = (access && !pwrite) ? read_data : '0;

endmodule
