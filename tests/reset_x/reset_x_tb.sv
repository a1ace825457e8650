`timescale 1ns/100fs

module reset_x_tb;

  localparam real PCLK_HALF = 5.0;
  localparam real POWER_ON_TIME = 100.0;
  // the shortest reset the interface allows
  localparam int RESET_PCLK_CYCLES = 4;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h00C;
  localparam logic [11:0] ADDR_POLY0 = 12'h010;

  localparam logic [31:0] STATUS_AT_RESET = 32'h0000_0008;
  localparam logic [14:0] POLY_AT_RESET [4] = '{15'h4CD1, 15'h52B9, 15'h67B7, 15'h715D};

  // ports, unknown until driven
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        sym_valid;
  logic        sym_ready;
  logic [15:0] sym_data;
  logic        dec_valid;
  logic        dec_ready;
  logic [7:0]  dec_data;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        pwr_req;
  logic        pwr_ack;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bugloss_vd dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .pwr_req   (pwr_req),
    .pwr_ack   (pwr_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data)
  );

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) $display("FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count == 20) $display("further failures are counted, not shown");
  endtask

  // check windows, also written to the VCD
  bit  resets_held = 1'b0;
  bit  released = 1'b0;
  bit  synced = 1'b0;
  bit  in_read = 1'b0;
  int  held_checks = 0;
  int  released_checks = 0;

  task automatic check_held(input string where);
    held_checks++;
    if (pwr_req !== 1'b0 || sym_ready !== 1'b0 || dec_valid !== 1'b0)
      fail($sformatf("%s with both resets low: pwr_req %b, sym_ready %b, dec_valid %b", where, pwr_req, sym_ready, dec_valid));
    if (pready !== 1'b0) fail($sformatf("%s with presetn low: pready %b", where, pready));
  endtask

  task automatic check_released(input string where);
    released_checks++;
    if ($isunknown({sym_ready, dec_valid, pready, pslverr, pwr_req, prdata}))
      fail($sformatf("%s after the release: sym_ready %b, dec_valid %b, pready %b, pslverr %b, pwr_req %b, prdata %h",
                     where, sym_ready, dec_valid, pready, pslverr, pwr_req, prdata));
    if (!in_read && prdata !== 32'h0) fail($sformatf("%s: prdata %h outside a read", where, prdata));
  endtask

  // the core is never powered in this run, so its own assertions stay off
  initial $assertoff(0, dut.u_core);

  // power-on: no clock yet, both resets low
  initial begin
    #0.001;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    pwr_ack = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    resets_held = 1'b1;
    while ($realtime < POWER_ON_TIME) begin
      #0.1;
      check_held("power-on");
    end
  end

  // clocks, started with the resets still low. A run without the clk period fails, so that
  // no stale period is taken.
  real period_ns = 0.0;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("FAIL: no clk period, give +period_ns=");
      $fatal(1, "no clk period");
    end
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    #(POWER_ON_TIME);
    sym_valid = 1'b0;
    sym_data = '0;
    dec_ready = 1'b1;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_in = '0;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    #(POWER_ON_TIME + 1.3);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  always @(posedge clk) begin
    if (resets_held) check_held("clk edge");
    if (released) check_released("clk edge");
  end

  always @(posedge pclk) begin
    if (resets_held) check_held("pclk edge");
    if (released) check_released("pclk edge");
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'h0;
    @(posedge pclk);
    penable <= 1'b1;
    in_read = !write;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 20);
    if (pready !== 1'b1) fail($sformatf("APB access to 0x%03h never completed, pready %b", address, pready));
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    pwdata <= 32'h0;
    #0.1;
    in_read = 1'b0;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (data !== expected || error !== expect_error)
      fail($sformatf("read of 0x%03h: prdata %h pslverr %b, expected %h and %b", address, data, error, expected, expect_error));
  endtask

  logic [31:0] status;
  logic        status_error;
  int          status_reads = 0;
  string       vcd_file = "";

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut.u_aon);
      $dumpvars(0, dut.u_clamp_west);
      $dumpvars(0, dut.u_clamp_east);
      $dumpvars(1, reset_x_tb);
    end

    // resets held while both clocks run, then released apart from the edges
    #(POWER_ON_TIME);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #3.3;
    resets_held = 1'b0;
    rst_n = 1'b1;
    #2.9;
    presetn = 1'b1;
    released = 1'b1;

    // the synchronizers release after two edges of their clock
    repeat (3) @(posedge pclk);
    synced = 1'b1;

    // registers after the reset
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, status, status_error);
      status_reads++;
    end while (status[10:8] !== 3'd0 && status_reads < 20);
    if (status !== STATUS_AT_RESET || status_error !== 1'b0)
      fail($sformatf("STATUS %h pslverr %b after %0d reads, expected %h", status, status_error, status_reads, STATUS_AT_RESET));
    apb_check(ADDR_CTRL, 32'h0, 1'b0);
    for (int i = 0; i < 4; i++) apb_check(ADDR_POLY0 + 12'(4 * i), {17'h0, POLY_AT_RESET[i]}, 1'b0);
    apb_check(ADDR_CONFIG, 32'h0, 1'b0);
    apb_check(ADDR_UNMAPPED, 32'h0, 1'b1);
    repeat (20) @(posedge pclk);

    $display("power-on and reset: %0d checks of pwr_req, sym_ready, dec_valid with both resets low", held_checks);
    $display("clk period %0.4f ns (%0.3f high, %0.3f low)", period_ns, clk_high_ns, clk_low_ns);
    $display("after the release: %0d edge checks, STATUS 0x%08h after %0d reads", released_checks, status, status_reads);
    if (error_count == 0) begin
      $display("reset_x simulation: PASS");
    end else begin
      $display("reset_x simulation: FAIL (%0d errors)", error_count);
      $error("reset_x failed");
    end
    $finish;
  end

endmodule
