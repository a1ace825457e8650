`timescale 1ns/100fs

module powercycle_tb;

  localparam real PCLK_HALF = 5.0;
  localparam real ACK_RISE_DELAY = 400.0;
  localparam real ACK_FALL_DELAY = 150.0;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_POLY0 = 12'h010;

  localparam int STATUS_CORE_ON = 2;
  localparam int STATUS_CORE_OFF = 3;
  localparam int STATUS_HALTED = 5;
  localparam int STATUS_DECODING = 6;
  localparam logic [2:0] SEQ_OFF = 3'd0;

  localparam int STEP_CYCLES = 272;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_BYTES = 256;

  // the first case is cut after this many words, which leaves a few bytes to compare
  localparam int WORDS_BEFORE_DOWN = 136;
  localparam int MIN_BYTES_BEFORE_DOWN = 4;

  // more than 80 steps of garbage, so that the traceback and the output buffer are scrambled too
  localparam int SCRAMBLE_RANDOM_CYCLES = 24000;
  localparam int SCRAMBLE_UNKNOWN_CYCLES = 3000;

  // ports
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [15:0] sym_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [7:0]  dec_data;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        pwr_req;
  logic        pwr_ack = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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

  // clocks. A run without the clk period fails, so that no stale period is taken.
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
    #0.2;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // board supply: pwr_ack follows pwr_req
  always @(posedge pwr_req) pwr_ack <= #(ACK_RISE_DELAY) 1'b1;
  always @(negedge pwr_req) pwr_ack <= #(ACK_FALL_DELAY) 1'b0;

  // reference cases, two's complement ones with SYM_SIGNED at 1
  int          sym_signed = 0;
  string       case_dir = "tests/cases";
  string       case_a = "restart_a";
  string       case_b = "restart_b";
  logic [31:0] load_buffer [MAX_WORDS];
  logic [15:0] words_a [MAX_WORDS];
  logic [15:0] words_b [MAX_WORDS];
  logic [7:0]  bytes_a [MAX_BYTES];
  logic [7:0]  bytes_b [MAX_BYTES];
  logic [14:0] polys_a [4];
  logic [14:0] polys_b [4];
  int          word_count_a;
  int          word_count_b;
  int          byte_count_a;
  int          byte_count_b;

  function automatic int read_hex(input string path);
    int count = 0;
    for (int i = 0; i < MAX_WORDS; i++) load_buffer[i] = 'x;
    $readmemh(path, load_buffer);
    while (count < MAX_WORDS && !$isunknown(load_buffer[count])) count++;
    if (count == 0) begin
      $display("FAIL: nothing read from %s", path);
      $fatal(1, "missing case file");
    end
    return count;
  endfunction

  task automatic load_cases();
    word_count_a = read_hex({case_dir, "/", case_a, ".sym.hex"});
    for (int i = 0; i < word_count_a; i++) words_a[i] = load_buffer[i][15:0];
    byte_count_a = read_hex({case_dir, "/", case_a, ".dec.hex"});
    for (int i = 0; i < byte_count_a; i++) bytes_a[i] = load_buffer[i][7:0];
    void'(read_hex({case_dir, "/", case_a, ".poly.hex"}));
    for (int i = 0; i < 4; i++) polys_a[i] = load_buffer[i][14:0];

    word_count_b = read_hex({case_dir, "/", case_b, ".sym.hex"});
    for (int i = 0; i < word_count_b; i++) words_b[i] = load_buffer[i][15:0];
    byte_count_b = read_hex({case_dir, "/", case_b, ".dec.hex"});
    for (int i = 0; i < byte_count_b; i++) bytes_b[i] = load_buffer[i][7:0];
    void'(read_hex({case_dir, "/", case_b, ".poly.hex"}));
    for (int i = 0; i < 4; i++) polys_b[i] = load_buffer[i][14:0];
  endtask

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
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 20);
    if (pready !== 1'b1) fail($sformatf("APB access to 0x%03h never completed", address));
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    pwdata <= 32'h0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("write of 0x%08h to 0x%03h: pslverr %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h: pslverr %b", address, error));
    if ($isunknown(data)) fail($sformatf("read of 0x%03h: prdata %h", address, data));
  endtask

  task automatic wait_status_bit(input int index, input logic value, input string what, output logic [31:0] status);
    int reads = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      reads++;
    end while (status[index] !== value && reads < 500);
    if (status[index] !== value) fail($sformatf("STATUS 0x%08h never reached %s", status, what));
  endtask

  task automatic wait_seq_off();
    logic [31:0] status;
    int reads = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      reads++;
    end while ((status[10:8] !== SEQ_OFF || status[STATUS_CORE_OFF] !== 1'b1) && reads < 500);
    if (status[10:8] !== SEQ_OFF) fail($sformatf("STATUS 0x%08h, sequencer never back in OFF", status));
  endtask

  task automatic program_polys(input logic [14:0] polys [4]);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) apb_write(ADDR_POLY0 + 12'(4 * i), {17'h0, polys[i]});
    for (int i = 0; i < 4; i++) begin
      apb_read(ADDR_POLY0 + 12'(4 * i), data);
      if (data !== {17'h0, polys[i]}) fail($sformatf("POLY%0d reads 0x%08h after a write of 0x%04h", i, data, polys[i]));
    end
  endtask

  int config_reads = 0;

  task automatic check_config(input string when);
    logic [31:0] data;
    apb_read(ADDR_CONFIG, data);
    config_reads++;
    if (data !== 32'(sym_signed)) fail($sformatf("CONFIG reads 0x%08h %s, SYM_SIGNED was written %0d", data, when, sym_signed));
  endtask

  task automatic power_up();
    logic [31:0] status;
    apb_write(ADDR_CTRL, 32'h1);
    wait_status_bit(STATUS_CORE_ON, 1'b1, "CORE_ON", status);
    if (status[STATUS_HALTED] !== 1'b0 || status[STATUS_DECODING] !== 1'b0)
      fail($sformatf("STATUS 0x%08h at CORE_ON, HALTED and DECODING must be 0 after the core reset", status));
  endtask

  // symbol source
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_STREAM = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_UNKNOWN = 3;

  int          source_mode = SOURCE_IDLE;
  logic [15:0] source_words [MAX_WORDS];
  int          source_count = 0;
  int          source_taken = 0;

  always @(negedge clk) begin
    case (source_mode)
      SOURCE_STREAM: begin
        sym_valid <= source_taken < source_count;
        sym_data <= source_taken < source_count ? source_words[source_taken] : 16'h0;
        dec_ready <= 1'b1;
      end
      SOURCE_RANDOM: begin
        sym_valid <= 1'($urandom);
        sym_data <= 16'($urandom);
        dec_ready <= 1'($urandom);
      end
      SOURCE_UNKNOWN: begin
        sym_valid <= 1'($urandom);
        sym_data <= 'x;
        dec_ready <= 1'bx;
      end
      default: begin
        sym_valid <= 1'b0;
        sym_data <= 16'h0;
        dec_ready <= 1'b1;
      end
    endcase
  end

  // byte sink and port checks
  logic [7:0] expected_bytes [MAX_BYTES];
  int         expected_count = 0;
  int         received = 0;
  string      stream_name = "none";
  bit         running = 1'b0;
  bit         supply_off = 1'b0;

  always @(posedge clk) begin
    if (running) begin
      if ($isunknown({sym_ready, dec_valid}))
        fail($sformatf("sym_ready %b, dec_valid %b", sym_ready, dec_valid));
      if (dec_valid === 1'b1 && $isunknown(dec_data)) fail($sformatf("dec_data %b while dec_valid is high", dec_data));
    end

    if (source_mode == SOURCE_STREAM && sym_valid === 1'b1 && sym_ready === 1'b1) source_taken++;

    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      if (received >= expected_count) begin
        fail($sformatf("%s: byte 0x%02h beyond the %0d expected", stream_name, dec_data, expected_count));
      end else if (dec_data !== expected_bytes[received]) begin
        fail($sformatf("%s byte %0d: 0x%02h, model 0x%02h", stream_name, received, dec_data, expected_bytes[received]));
      end
      received++;
    end
  end

  // outputs while the switched supply is off
  task automatic check_off_outputs(input string edge_name);
    if ($isunknown({sym_ready, dec_valid, dec_data, prdata, pready, pslverr, pwr_req, scan_out}))
      fail($sformatf("unknown top output at %s: sym_ready %b dec_valid %b dec_data %b prdata %h pready %b pslverr %b pwr_req %b scan_out %b",
                     edge_name, sym_ready, dec_valid, dec_data, prdata, pready, pslverr, pwr_req, scan_out));
    else if (sym_ready || dec_valid || dec_data != 8'h0 || scan_out[13:0] != 14'h0)
      fail($sformatf("core outputs not clamped at %s: sym_ready %b dec_valid %b dec_data %h scan_out %h",
                     edge_name, sym_ready, dec_valid, dec_data, scan_out));
  endtask

  int off_clk_edges = 0;

  always @(posedge clk) begin
    if (supply_off) begin
      check_off_outputs("clk");
      off_clk_edges++;
    end
  end

  always @(posedge pclk) begin
    if (supply_off) check_off_outputs("pclk");
  end

  // switched supply off: every core output unknown and the core state scrambled.
  // the core runs on its own clock with rst_n held high, first on random symbols
  // and then on unknown ones, so the next power-up starts from state that only
  // its reset can clear.
  bit   cycle_armed = 1'b0;
  bit   scramble_done = 1'b0;
  logic scramble_clk = 1'b0;
  logic scramble_valid = 1'b0;
  realtime off_start;
  realtime off_time;

  task automatic scramble_core();
    force dut.u_core.rst_n = 1'b1;
    force dut.u_core.clk = scramble_clk;
    force dut.u_core.sym_valid = scramble_valid;
    for (int cycle = 0; cycle < SCRAMBLE_RANDOM_CYCLES + SCRAMBLE_UNKNOWN_CYCLES; cycle++) begin
      @(negedge clk);
      scramble_clk = 1'b0;
      scramble_valid = 1'($urandom);
      source_mode = cycle < SCRAMBLE_RANDOM_CYCLES ? SOURCE_RANDOM : SOURCE_UNKNOWN;
      @(posedge clk);
      scramble_clk = 1'b1;
    end
    @(negedge clk);
    scramble_clk = 1'b0;
    source_mode = SOURCE_IDLE;
    scramble_done = 1'b1;
  endtask

  // core assertions mean nothing while the core has no supply
  initial $assertoff(0, dut.u_core);
  always @(posedge pwr_ack) $asserton(0, dut.u_core);

  always @(negedge pwr_req) begin
    if (cycle_armed && !supply_off) begin
      $assertoff(0, dut.u_core);
      supply_off = 1'b1;
      off_start = $realtime;
      force dut.u_core.sym_ready = 1'bx;
      force dut.u_core.dec_valid = 1'bx;
      force dut.u_core.dec_data = 'x;
      force dut.u_core.halted = 1'bx;
      force dut.u_core.decoding = 1'bx;
      force dut.u_core.scan_out = 'x;
      scramble_core();
    end
  end

  always @(posedge pwr_ack) begin
    if (supply_off) begin
      release dut.u_core.sym_ready;
      release dut.u_core.dec_valid;
      release dut.u_core.dec_data;
      release dut.u_core.halted;
      release dut.u_core.decoding;
      release dut.u_core.scan_out;
      release dut.u_core.rst_n;
      release dut.u_core.clk;
      release dut.u_core.sym_valid;
      off_time = $realtime - off_start;
      supply_off = 1'b0;
    end
  end

  // stream control
  task automatic start_stream(input string name, input logic [15:0] words [MAX_WORDS], input int word_count,
                              input logic [7:0] bytes [MAX_BYTES], input int byte_count);
    @(posedge clk);
    #(clk_high_ns / 2.0);
    stream_name = name;
    source_words = words;
    source_count = word_count;
    source_taken = 0;
    expected_bytes = bytes;
    expected_count = byte_count;
    received = 0;
    source_mode = SOURCE_STREAM;
  endtask

  task automatic wait_clk_until(input int limit, ref int value, input int target, input string what);
    int waited = 0;
    while (value < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (value < target) fail($sformatf("%s: %0d of %0d after %0d clk cycles", what, value, target, waited));
  endtask

  string vcd_file = "";
  int    bytes_before_down;
  int    words_before_down;

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("sym_signed=%d", sym_signed));
    if (sym_signed != 0) begin
      sym_signed = 1;
      case_a = "peak_signed";
      case_b = "noisy_signed";
    end
    void'($value$plusargs("vcd=%s", vcd_file));
    load_cases();

    // reset
    repeat (8) @(posedge pclk);
    rst_n = 1'b1;
    #3.1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    running = 1'b1;

    // first case, cut in mid-stream
    program_polys(polys_a);
    apb_write(ADDR_CONFIG, 32'(sym_signed));
    check_config("after the write");
    start_stream(case_a, words_a, word_count_a, bytes_a, byte_count_a);
    power_up();
    wait_clk_until(2 * WORDS_BEFORE_DOWN * STEP_CYCLES, source_taken, WORDS_BEFORE_DOWN, {case_a, " words"});

    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut.u_aon);
      $dumpvars(0, dut.u_clamp_west);
      $dumpvars(0, dut.u_clamp_east);
      $dumpvars(1, powercycle_tb);
    end

    cycle_armed = 1'b1;
    apb_write(ADDR_CTRL, 32'h0);
    wait (supply_off);
    words_before_down = source_taken;
    bytes_before_down = received;
    if (bytes_before_down < MIN_BYTES_BEFORE_DOWN)
      fail($sformatf("only %0d %s bytes before the power-down", bytes_before_down, case_a));

    // off: wait for the sequencer, reprogram and power up again
    wait_seq_off();
    check_config("with the supply off");
    program_polys(polys_b);
    wait (scramble_done);
    start_stream(case_b, words_b, word_count_b, bytes_b, byte_count_b);
    power_up();
    if (supply_off) fail("CORE_ON while the supply is still off");
    check_config("after the power-up");
    if (vcd_file != "") begin
      repeat (20) @(posedge pclk);
      $dumpoff;
    end

    // second case from its first word, decoded from equal metrics
    wait_clk_until(2 * word_count_b * STEP_CYCLES, received, expected_count, {case_b, " bytes"});
    repeat (3 * STEP_CYCLES) @(posedge clk);
    if (source_taken != word_count_b) fail($sformatf("%s: %0d of %0d words taken", case_b, source_taken, word_count_b));
    check_config("at the end");

    $display("clk period %0.4f ns (%0.3f high, %0.3f low), SYM_SIGNED %0d, CONFIG read %0d times",
             period_ns, clk_high_ns, clk_low_ns, sym_signed, config_reads);
    $display("%s: %0d words taken, %0d bytes received before the power-down",
             case_a, words_before_down, bytes_before_down);
    $display("off window: %0.1f ns, %0d clk edges checked, core clocked %0d cycles with garbage",
             off_time, off_clk_edges, SCRAMBLE_RANDOM_CYCLES + SCRAMBLE_UNKNOWN_CYCLES);
    $display("%s: %0d words taken, %0d of %0d bytes received", case_b, source_taken, received, expected_count);
    if (error_count == 0) begin
      $display("powercycle simulation, SYM_SIGNED=%0d: PASS", sym_signed);
    end else begin
      $display("powercycle simulation, SYM_SIGNED=%0d: FAIL (%0d errors)", sym_signed, error_count);
      $error("powercycle failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("FAIL: watchdog at %0.1f ns", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
