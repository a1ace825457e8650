`timescale 1ns/1ps

module bugloss_vd_tb;

  // the clock period comes from a plusarg, so delays are only known at run time
  // verilator lint_off ZERODLY

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_POLY0  = 12'h010;

  localparam logic [31:0] STATUS_PWR_REQ   = 32'h001;
  localparam logic [31:0] STATUS_PWR_ACK   = 32'h002;
  localparam logic [31:0] STATUS_CORE_ON   = 32'h004;
  localparam logic [31:0] STATUS_CORE_OFF  = 32'h008;
  localparam logic [31:0] STATUS_ACK_LOST  = 32'h010;
  localparam logic [31:0] STATUS_HALTED    = 32'h020;
  localparam logic [31:0] STATUS_DECODING  = 32'h040;
  localparam logic [31:0] STATUS_SEQ_STATE = 32'h700;

  localparam int SEQ_OFF      = 0;
  localparam int SEQ_REQ      = 1;
  localparam int SEQ_UP       = 2;
  localparam int SEQ_RUN      = 3;
  localparam int SEQ_DOWN     = 4;
  localparam int SEQ_ABORT    = 6;
  localparam int SEQ_WAIT_LOW = 7;

  localparam logic [31:0] STATUS_AT_RESET = STATUS_CORE_OFF;
  localparam logic [31:0] STATUS_IN_REQ   = STATUS_PWR_REQ | STATUS_CORE_OFF | (SEQ_REQ << 8);
  localparam logic [31:0] STATUS_RUNNING  = STATUS_PWR_REQ | STATUS_PWR_ACK | STATUS_CORE_ON | (SEQ_RUN << 8);
  localparam logic [31:0] STATUS_WAIT_LOW = STATUS_PWR_ACK | STATUS_CORE_OFF | (SEQ_WAIT_LOW << 8);

  localparam logic [14:0] POLY_AT_RESET [4] = '{15'h4CD1, 15'h52B9, 15'h67B7, 15'h715D};

  localparam int STEP_CYCLES = 16384 / vd_pkg::ACS_UNITS + 16;
  localparam int STEADY_TRANSFERS = 12;
  localparam int RESTART_EDGES = 19;
  localparam int TRACEBACK_STEPS = 80;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_BYTES = 512;

  localparam int CASE_WORKLOAD  = 0;
  localparam int CASE_TIES      = 1;
  localparam int CASE_ALTPOLY   = 2;
  localparam int CASE_NOISY     = 3;
  localparam int CASE_RESTART_A = 4;
  localparam int CASE_RESTART_B = 5;
  localparam int CASE_TIECASE   = 6;
  localparam int CASE_WRAP      = 7;
  localparam int CASE_TAPS      = 8;
  localparam int CASE_PEAK      = 9;
  localparam int CASE_ONES      = 10;
  localparam int CASE_NOISY_SIGNED = 11;
  localparam int CASE_PEAK_SIGNED  = 12;
  localparam int CASE_COUNT     = 13;

  localparam int SOURCE_FULL  = 0;
  localparam int SOURCE_GAPS  = 1;
  localparam int SOURCE_PACED = 2;

  localparam int SINK_READY  = 0;
  localparam int SINK_HELD   = 1;
  localparam int SINK_RANDOM = 2;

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

  // run options
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.7407;
  real    clk_high_ns;
  real    clk_low_ns;
  real    pclk_start_ns;
  real    watchdog_ns;
  int     watchdog_cycles;
  int     error_count = 0;
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    $error("%s", message);
  endtask

  // cases
  string       case_name [CASE_COUNT] = '{"workload", "ties", "altpoly", "noisy", "restart_a", "restart_b", "tiecase", "wrap", "taps", "peak",
                                          "ones", "noisy_signed", "peak_signed"};
  logic [15:0] case_words [CASE_COUNT][MAX_WORDS];
  logic [7:0]  case_bytes [CASE_COUNT][MAX_BYTES];
  logic [14:0] case_polys [CASE_COUNT][4];
  int          case_word_count [CASE_COUNT];
  int          case_byte_count [CASE_COUNT];
  bit          case_loaded [CASE_COUNT] = '{default: 1'b0};
  logic [31:0] load_buffer [MAX_WORDS];

  function automatic int read_case_file(string path);
    int count = 0;
    for (int i = 0; i < MAX_WORDS; i++) load_buffer[i] = 32'hFFFF_FFFF;
    $readmemh(path, load_buffer);
    while (count < MAX_WORDS && load_buffer[count] != 32'hFFFF_FFFF) count++;
    return count;
  endfunction

  task automatic load_case(int id);
    string stem;
    int count;
    if (case_loaded[id]) return;
    stem = {"tests/cases/", case_name[id]};

    count = read_case_file({stem, ".sym.hex"});
    if (count == 0 || count == MAX_WORDS) fail($sformatf("case %s: %0d symbol words", case_name[id], count));
    for (int i = 0; i < count; i++) case_words[id][i] = load_buffer[i][15:0];
    case_word_count[id] = count;

    count = read_case_file({stem, ".dec.hex"});
    if (count > MAX_BYTES) fail($sformatf("case %s: %0d bytes", case_name[id], count));
    for (int i = 0; i < count && i < MAX_BYTES; i++) case_bytes[id][i] = load_buffer[i][7:0];
    case_byte_count[id] = count;
    // the last 80 steps give no bits
    if (count != (case_word_count[id] - TRACEBACK_STEPS) / 8)
      fail($sformatf("case %s: %0d bytes for %0d words", case_name[id], count, case_word_count[id]));

    count = read_case_file({stem, ".poly.hex"});
    if (count != 4) fail($sformatf("case %s: %0d polynomials", case_name[id], count));
    for (int i = 0; i < 4; i++) case_polys[id][i] = load_buffer[i][14:0];
    case_loaded[id] = 1'b1;
  endtask

  // clocks
  task automatic run_clk();
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  endtask

  task automatic run_pclk();
    #(pclk_start_ns);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  endtask

  // stream state
  longint clk_cycle = 0;
  int     stream_case = -1;
  int     stream_word_limit = 0;
  int     stream_byte_limit = 0;
  int     stream_taken = 0;
  int     stream_bytes = 0;
  longint last_sym_cycle = 0;
  bit     sym_transfer_seen = 1'b0;
  bit     measure_steps = 1'b0;
  int     step_interval_max = 0;
  int     step_interval_min = 0;
  int     step_interval_count = 0;
  int     step_interval = 0;

  bit     sym_quiet = 1'b1;
  bit     dec_quiet = 1'b1;
  bit     core_isolated = 1'b1;
  bit     abort_window = 1'b0;
  bit     halt_keep_pending = 1'b0;
  bit     pwr_req_hold = 1'b0;
  int     rst_high_edges = 0;
  int     rst_low_edges = 0;
  int     ack_high_edges = 0;

  logic       prev_dec_valid = 1'b0;
  logic       prev_dec_ready = 1'b0;
  logic [7:0] prev_dec_data = '0;
  logic       prev_rst_n = 1'b0;

  longint out_stall_cycles = 0;
  longint in_idle_cycles = 0;
  longint source_late_cycles = 0;
  longint in_full_cycles = 0;
  int     in_full_run = 0;
  int     in_full_run_max = 0;

  // source
  int source_mode = SOURCE_FULL;
  bit source_enable = 1'b1;
  int source_gap = 0;
  int pace_min = 300;
  int pace_max = 600;

  function automatic int draw_gap();
    int pick = random_range(0, 99);
    if (pick < 50) return 0;
    if (pick < 85) return random_range(1, 10);
    if (pick < 97) return random_range(10, 400);
    return random_range(1000, 4000);
  endfunction

  bit source_offer = 1'b0;

  always @(negedge clk) begin
    if (sym_transfer_seen) begin
      sym_transfer_seen = 1'b0;
      case (source_mode)
        SOURCE_GAPS:  source_gap = draw_gap();
        SOURCE_PACED: source_gap = random_range(pace_min, pace_max) - 1;
        default:   source_gap = 0;
      endcase
    end
    source_offer = source_enable && stream_case >= 0 && stream_taken < stream_word_limit && source_gap == 0;
    if (source_gap > 0) source_gap--;
    sym_valid <= source_offer;
    sym_data <= source_offer ? case_words[stream_case][stream_taken] : 16'(random_word());
  end

  // sink
  int sink_mode = SINK_READY;
  int sink_hold = 0;
  int sink_pick = 0;

  always @(negedge clk) begin
    case (sink_mode)
      SINK_READY: dec_ready <= 1'b1;
      SINK_HELD:  dec_ready <= 1'b0;
      default: begin
        if (sink_hold > 0) begin
          sink_hold--;
        end else begin
          sink_pick = random_range(0, 99);
          dec_ready <= (sink_pick < 55);
          if (sink_pick < 55) sink_hold = random_range(0, 8);
          else if (sink_pick < 85) sink_hold = random_range(0, 40);
          else if (sink_pick < 96) sink_hold = random_range(200, 3000);
          else sink_hold = random_range(9000, 15000);
        end
      end
    endcase
  end

  // stream monitor
  always @(posedge clk) begin
    if (sym_quiet && sym_ready) fail("sym_ready high while the core must not take symbols");
    if (dec_quiet && dec_valid) fail("dec_valid high while the core must not offer bytes");
    if (core_isolated && (scan_out[13:0] != '0 || dec_data != '0))
      fail($sformatf("dec_data 0x%02h, core scan outputs 0x%04h while the core is isolated", dec_data, scan_out[13:0]));

    // resets and power-up
    // in test mode the clamps are open and the core reset is synchronous, so the first edge in reset is exempt
    if (!rst_n) begin
      if ((!test_mode || rst_low_edges > 0) && (sym_ready || dec_valid)) fail("sym_ready or dec_valid high while rst_n is low");
      if (rst_low_edges < 1000) rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      if (rst_high_edges < 1000) rst_high_edges++;
      if (!test_mode && rst_high_edges <= RESTART_EDGES && (sym_ready || dec_valid))
        fail($sformatf("stream open %0d clk edges after rst_n rose", rst_high_edges));
    end
    if (!pwr_ack) begin
      ack_high_edges = 0;
    end else begin
      if (ack_high_edges < 1000) ack_high_edges++;
      if (!test_mode && ack_high_edges <= RESTART_EDGES && (sym_ready || dec_valid))
        fail($sformatf("stream open %0d clk edges after pwr_ack rose", ack_high_edges));
    end

    // a byte offered and not taken holds, unless a reset or an abort drops it
    if (prev_dec_valid && !prev_dec_ready && !abort_window && rst_n && prev_rst_n) begin
      if (!dec_valid) fail($sformatf("offered byte 0x%02h withdrawn before it was taken", prev_dec_data));
      else if (dec_data !== prev_dec_data)
        fail($sformatf("offered byte changed from 0x%02h to 0x%02h before it was taken", prev_dec_data, dec_data));
    end

    if (sym_valid && sym_ready) begin
      if (measure_steps && stream_taken >= STEADY_TRANSFERS) begin
        step_interval = int'(clk_cycle - last_sym_cycle);
        if (step_interval_count == 0 || step_interval > step_interval_max) step_interval_max = step_interval;
        if (step_interval_count == 0 || step_interval < step_interval_min) step_interval_min = step_interval;
        step_interval_count++;
      end
      stream_taken++;
      last_sym_cycle = clk_cycle;
      sym_transfer_seen = 1'b1;
    end

    if (dec_valid && dec_ready) begin
      if (stream_case < 0 || stream_bytes >= stream_byte_limit) begin
        fail($sformatf("byte 0x%02h beyond the %0d expected in this stream", dec_data, stream_byte_limit));
      end else if (dec_data !== case_bytes[stream_case][stream_bytes]) begin
        fail($sformatf("case %s byte %0d: got 0x%02h, model 0x%02h", case_name[stream_case], stream_bytes,
                       dec_data, case_bytes[stream_case][stream_bytes]));
      end
      stream_bytes++;
      if (halt_keep_pending) begin
        halt_keep_pending = 1'b0;
        dec_quiet = 1'b1;
      end
    end

    // stimulus statistics
    if (dec_valid && !dec_ready) out_stall_cycles++;
    if (sym_ready && !sym_valid) in_idle_cycles++;
    if (sym_ready && !sym_valid && stream_case >= 0 && stream_taken < stream_word_limit) source_late_cycles++;
    if (sym_valid && !sym_ready && rst_n) begin
      in_full_cycles++;
      in_full_run++;
      if (in_full_run > in_full_run_max) in_full_run_max = in_full_run;
    end else begin
      in_full_run = 0;
    end

    prev_dec_valid = dec_valid;
    prev_dec_ready = dec_ready;
    prev_dec_data = dec_data;
    prev_rst_n = rst_n;
    clk_cycle++;
  end

  // handshake outputs move only at a clk edge or with a reset port
  realtime last_clk_edge_time = -1.0;
  realtime last_async_time = -1.0;

  always @(posedge clk) last_clk_edge_time = $realtime;

  initial begin
    forever begin
      @(rst_n or presetn or test_mode);
      last_async_time = $realtime;
    end
  end

  logic       seen_sym_ready = 1'b0;
  logic       seen_dec_valid = 1'b0;
  logic [7:0] seen_dec_data = '0;
  realtime    change_time = 0.0;

  initial begin
    forever begin
      @(sym_ready or dec_valid or dec_data);
      change_time = $realtime;
      #0.001;
      if (change_time > 0.0 && change_time != last_clk_edge_time && change_time != last_async_time
          && (sym_ready != seen_sym_ready || dec_valid != seen_dec_valid
              || (dec_valid && dec_data != seen_dec_data)))
        fail($sformatf("sym_ready/dec_valid/dec_data changed between clk edges (at %0.3f ns)", change_time));
      seen_sym_ready = sym_ready;
      seen_dec_valid = dec_valid;
      seen_dec_data = dec_data;
    end
  end

  // dec_data holds while dec_valid is high, also when rst_n falls between clk edges
  // the check runs at the data change itself, so it sees a data clamp that closes ahead of
  // dec_valid only where the simulator updates the two in that order; clamp cells without
  // delay that settle before any testbench process wakes hide the order
  realtime dec_data_change_time = -1.0;

  always @(dec_data) begin
    dec_data_change_time = $realtime;
    if (dec_valid === 1'b1 && $realtime > 0.0 && $realtime != last_clk_edge_time)
      fail($sformatf("dec_data changed to 0x%02h between clk edges while dec_valid is high", dec_data));
  end

  // power handshake order
  realtime ack_fall_time = -100.0;

  always @(negedge pwr_ack) ack_fall_time = $realtime;

  always @(posedge pwr_req) begin
    if (!test_mode) begin
      if (pwr_ack) fail("pwr_req rose while pwr_ack is high");
      else if ($realtime - ack_fall_time < 10.0) fail("pwr_req rose before pwr_ack low could be synchronized");
    end
  end

  always @(negedge pwr_req) begin
    if (!test_mode && (sym_ready || dec_valid)) fail("pwr_req fell while sym_ready or dec_valid is high");
    if (pwr_req_hold) fail("pwr_req fell where the sequencer must stay powered");
  end

  // board supply, which follows pwr_req after a few pclk cycles unless a run drives pwr_ack itself
  bit board_auto = 1'b1;
  int board_min = 2;
  int board_max = 12;
  int board_count = 0;

  always @(negedge pclk) begin
    if (board_auto) begin
      if (pwr_req != pwr_ack) begin
        if (board_count <= 0) pwr_ack <= pwr_req;
        else board_count--;
      end else begin
        board_count = random_range(board_min, board_max);
      end
    end
  end

  // apb monitor, with a model of the pclk reset synchronizer that tells when pready may be low
  int          preset_edges = 0;
  int          apb_done = 0;
  int          pready_low_seen = 0;
  logic [31:0] apb_rdata;
  logic        apb_err;
  logic        apb_pwr_req;
  int          apb_done_edge = 0;
  int          pclk_edges = 0;
  int          pwr_req_rise_edge = -1;

  always @(posedge pwr_req) pwr_req_rise_edge = pclk_edges;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) preset_edges <= 0;
    else if (preset_edges < 2) preset_edges <= preset_edges + 1;
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (psel && penable) begin
      if (test_mode ? !presetn : (preset_edges < 2)) begin
        if (pready) fail("pready high while the pclk domain is in reset");
        else pready_low_seen++;
      end else if (!pready) begin
        fail("pready low in an access phase");
      end
      if (pready) begin
        apb_done++;
        apb_rdata = prdata;
        apb_err = pslverr;
        apb_pwr_req = pwr_req;
        apb_done_edge = pclk_edges;
      end
    end
    if (preset_edges == 2 && !(psel && penable && !pwrite) && prdata !== 32'h0)
      fail($sformatf("prdata 0x%08h outside the access phase of a read", prdata));
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int done_before;
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    done_before = apb_done;
    penable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_done == done_before && waited < 50);
    if (apb_done == done_before) fail($sformatf("apb access to 0x%03h never completed", address));
    read_data = apb_rdata;
    error = apb_err;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0b, expected %0b", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of 0x%03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 1'b0);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if (data !== expected) fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    int reads = 0;
    do begin
      read_status(status);
      reads++;
    end while ((status & mask) != value && reads < 400);
    if ((status & mask) != value) fail($sformatf("STATUS 0x%08h never reached %s", status, what));
  endtask

  task automatic program_polys(input logic [14:0] polys [4]);
    for (int i = 0; i < 4; i++) apb_write(ADDR_POLY0 + 12'(4 * i), {17'h0, polys[i]});
    for (int i = 0; i < 4; i++) apb_check(ADDR_POLY0 + 12'(4 * i), {17'h0, polys[i]});
  endtask

  task automatic check_poly_refused(input int index, input logic [14:0] current);
    apb_write(ADDR_POLY0 + 12'(4 * index), {17'h0, ~current}, 1'b1);
    apb_check(ADDR_POLY0 + 12'(4 * index), {17'h0, current});
  endtask

  task automatic check_config_refused(input logic current);
    apb_write(ADDR_CONFIG, {31'h0, ~current}, 1'b1);
    apb_check(ADDR_CONFIG, {31'h0, current});
  endtask

  // a stale pwr_ack holds the sequencer in OFF with POWER_ON set. It falls at a negedge, and
  // the write starts at once, so that its access phase is the last OFF cycle, or one cycle
  // later (late), so that it is the first REQ cycle. pwr_req rises at the edge that leaves OFF.
  task automatic config_write_at_request(input logic value, input bit late);
    pwr_req_rise_edge = -1;
    @(negedge pclk);
    pwr_ack = 1'b0;
    if (late) @(negedge pclk);
    apb_write(ADDR_CONFIG, {31'h0, value}, late);
    if (pwr_req_rise_edge != apb_done_edge - int'(late))
      fail($sformatf("CONFIG write ended at pclk edge %0d and pwr_req rose at %0d, expected the %s",
                     apb_done_edge, pwr_req_rise_edge, late ? "edge before" : "same edge"));
  endtask

  // back-to-back refused CONFIG writes from a power-down request until pwr_req falls. A write
  // that ends at the edge where pwr_req falls had its access phase in DROP.
  int config_drop_writes = 0;

  task automatic config_writes_until_drop(input logic current, input int delay);
    repeat (delay) @(negedge pclk);
    while (pwr_req) begin
      apb_write(ADDR_CONFIG, {31'h0, ~current}, 1'b1);
      if (apb_pwr_req && !pwr_req) config_drop_writes++;
    end
    apb_check(ADDR_CONFIG, {31'h0, current});
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_bytes(input int count, input int timeout_cycles, input string what);
    int waited = 0;
    while (stream_bytes < count && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (stream_bytes < count) fail($sformatf("%s: %0d of %0d bytes after %0d cycles", what, stream_bytes, count, waited));
  endtask

  task automatic wait_taken(input int count, input int timeout_cycles, input string what);
    int waited = 0;
    while (stream_taken < count && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (stream_taken < count) fail($sformatf("%s: %0d of %0d words taken after %0d cycles", what, stream_taken, count, waited));
  endtask

  task automatic wait_sym_ready_low(input int timeout_cycles);
    int waited = 0;
    while (sym_ready && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (sym_ready) fail($sformatf("sym_ready still high %0d cycles after the power-down write", waited));
    sym_quiet = 1'b1;
  endtask

  task automatic wait_pwr_req(input logic level, input int timeout_pclk);
    int waited = 0;
    while (pwr_req !== level && waited < timeout_pclk) begin
      @(posedge pclk);
      waited++;
    end
    if (pwr_req !== level) fail($sformatf("pwr_req not %0b after %0d pclk cycles", level, waited));
  endtask

  task automatic wait_pwr_ack(input logic level, input int timeout_pclk);
    int waited = 0;
    while (pwr_ack !== level && waited < timeout_pclk) begin
      @(posedge pclk);
      waited++;
    end
    if (pwr_ack !== level) fail($sformatf("pwr_ack not %0b after %0d pclk cycles", level, waited));
  endtask

  // a point away from both clk edges, where stream state can change without a race
  task automatic clk_quiet_point();
    @(posedge clk);
    #(clk_high_ns / 2.0);
  endtask

  task automatic start_stream(input int id, input int word_limit, input int byte_limit);
    load_case(id);
    clk_quiet_point();
    stream_case = id;
    stream_word_limit = word_limit;
    stream_byte_limit = byte_limit;
    stream_taken = 0;
    stream_bytes = 0;
    source_gap = 0;
    step_interval_count = 0;
  endtask

  // pause the source and hold dec_ready low until both handshakes are open, so that a reset has something to close
  task automatic open_both_handshakes();
    int waited = 0;
    source_enable = 1'b0;
    sink_mode = SINK_HELD;
    while (!(sym_ready && dec_valid) && waited < 30 * STEP_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (!(sym_ready && dec_valid)) fail("sym_ready and dec_valid never high together");
    wait_cycles(random_range(0, 50));
  endtask

  function automatic int bytes_for_words(input int words);
    return words > TRACEBACK_STEPS ? (words - TRACEBACK_STEPS) / 8 : 0;
  endfunction

  // power sequence
  task automatic power_up(input bit write_ctrl = 1'b1);
    logic [31:0] status;
    if (write_ctrl) apb_write(ADDR_CTRL, 32'h1);
    wait_pwr_ack(1'b1, 400);
    sym_quiet = 1'b0;
    dec_quiet = 1'b0;
    core_isolated = 1'b0;
    wait_status(STATUS_CORE_ON, STATUS_CORE_ON, "CORE_ON", status);
    read_status(status);
    if ((status & ~STATUS_DECODING) != STATUS_RUNNING)
      fail($sformatf("STATUS 0x%08h after power-up, expected 0x%08h", status, STATUS_RUNNING));
  endtask

  task automatic wait_off(input logic [31:0] expected);
    logic [31:0] status;
    wait_pwr_req(1'b0, 3000);
    dec_quiet = 1'b1;
    sym_quiet = 1'b1;
    core_isolated = 1'b1;
    wait_status(STATUS_SEQ_STATE | STATUS_CORE_OFF, STATUS_CORE_OFF, "OFF with CORE_OFF", status);
    if (status !== expected) fail($sformatf("STATUS 0x%08h in OFF, expected 0x%08h", status, expected));
  endtask

  task automatic power_down();
    logic [31:0] status;
    apb_write(ADDR_CTRL, 32'h0);
    do read_status(status); while (status[10:8] == 3'(SEQ_RUN));
    wait_cycles(10);
    sym_quiet = 1'b1;
    wait_off(STATUS_AT_RESET);
  endtask

  // runs
  // a whole case at full rate, with dec_ready always high
  task automatic run_full_rate(input int id);
    logic [31:0] status;
    load_case(id);
    start_stream(id, case_word_count[id], case_byte_count[id]);
    measure_steps = 1'b1;
    power_up();
    read_status(status);
    if (status !== STATUS_RUNNING) fail($sformatf("STATUS 0x%08h before 80 steps, expected 0x%08h", status, STATUS_RUNNING));

    wait_bytes(1, 100 * STEP_CYCLES, $sformatf("first %s byte", case_name[id]));
    read_status(status);
    if (status !== (STATUS_RUNNING | STATUS_DECODING))
      fail($sformatf("STATUS 0x%08h while decoding, expected 0x%08h", status, STATUS_RUNNING | STATUS_DECODING));

    wait_bytes(case_byte_count[id], 2 * case_word_count[id] * STEP_CYCLES, case_name[id]);
    wait_cycles(4 * STEP_CYCLES);
    measure_steps = 1'b0;

    $display("FIGURE step_cycles %0d", step_interval_max);
    $display("FIGURE acs_units %0d", vd_pkg::ACS_UNITS);
    if (step_interval_count < case_word_count[id] - STEADY_TRANSFERS - 1)
      fail($sformatf("only %0d step intervals measured", step_interval_count));
    if (step_interval_max != STEP_CYCLES || step_interval_min != STEP_CYCLES)
      fail($sformatf("steady-state step interval %0d to %0d cycles, expected %0d",
                     step_interval_min, step_interval_max, STEP_CYCLES));
    if (source_late_cycles != 0 || out_stall_cycles != 0)
      fail($sformatf("%0d cycles with sym_ready high and no word offered, %0d with a byte held",
                     source_late_cycles, out_stall_cycles));
  endtask

  task automatic run_backpressure();
    load_case(CASE_NOISY);
    start_stream(CASE_NOISY, case_word_count[CASE_NOISY], case_byte_count[CASE_NOISY]);
    source_mode = SOURCE_GAPS;
    sink_mode = SINK_RANDOM;
    power_up();
    check_backpressure(CASE_NOISY);
  endtask

  task automatic check_backpressure(input int id);
    wait_bytes(3, 400 * STEP_CYCLES, $sformatf("%s under backpressure", case_name[id]));
    sink_mode = SINK_HELD;
    wait_cycles(random_range(60, 80) * STEP_CYCLES);
    sink_mode = SINK_RANDOM;
    wait_bytes(case_byte_count[id], 1200 * STEP_CYCLES, $sformatf("%s under backpressure", case_name[id]));
    sink_mode = SINK_READY;
    wait_cycles(4 * STEP_CYCLES);
    $display("backpressure: %0d cycles output held, %0d input idle, %0d input full (longest %0d)",
             out_stall_cycles, in_idle_cycles, in_full_cycles, in_full_run_max);
    if (in_full_run_max <= STEP_CYCLES) fail("the output never stalled a step");
    if (in_idle_cycles < 10 * STEP_CYCLES) fail("the input buffer never ran dry");
  endtask

  task automatic run_signed();
    load_case(CASE_NOISY_SIGNED);
    load_case(CASE_PEAK_SIGNED);
    load_case(CASE_RESTART_A);
    wait_pclk(10);
    apb_check(ADDR_CONFIG, 32'h0);

    // SYM_SIGNED set in the cycle in which POWER_ON starts the power-up
    board_auto = 1'b0;
    pwr_ack = 1'b1;
    wait_pclk(5);
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(10);
    apb_check(ADDR_STATUS, STATUS_CORE_OFF | STATUS_PWR_ACK);
    start_stream(CASE_NOISY_SIGNED, case_word_count[CASE_NOISY_SIGNED], case_byte_count[CASE_NOISY_SIGNED]);
    source_mode = SOURCE_GAPS;
    sink_mode = SINK_RANDOM;
    config_write_at_request(1'b1, 1'b0);
    board_auto = 1'b1;
    power_up(1'b0);
    apb_check(ADDR_CONFIG, 32'h1);
    check_config_refused(1'b1);
    check_backpressure(CASE_NOISY_SIGNED);

    // through a power cycle
    power_down();
    apb_check(ADDR_CONFIG, 32'h1);
    source_mode = SOURCE_FULL;
    source_late_cycles = 0;
    out_stall_cycles = 0;
    run_full_rate(CASE_PEAK_SIGNED);
    apb_check(ADDR_CONFIG, 32'h1);

    // back to offset binary, with a write in the first REQ cycle refused
    power_down();
    apb_write(ADDR_CONFIG, 32'h0);
    apb_check(ADDR_CONFIG, 32'h0);
    board_auto = 1'b0;
    pwr_ack = 1'b1;
    wait_pclk(5);
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(10);
    start_stream(CASE_RESTART_A, TRACEBACK_STEPS + 32, 4);
    config_write_at_request(1'b1, 1'b1);
    apb_check(ADDR_CONFIG, 32'h0);
    board_auto = 1'b1;
    power_up(1'b0);
    wait_bytes(4, 200 * STEP_CYCLES, "restart_a after SYM_SIGNED was cleared");
  endtask

  task automatic run_slow();
    longint taken_cycle;
    longint ready_fall_cycle;
    int words;
    load_case(CASE_RESTART_A);
    load_case(CASE_RESTART_B);

    // paced source, then a power-down within the step of the last word
    words = case_word_count[CASE_RESTART_A];
    start_stream(CASE_RESTART_A, words, bytes_for_words(words));
    source_mode = SOURCE_PACED;
    pace_min = 300;
    pace_max = 600;
    power_up();
    in_full_cycles = 0;
    wait_taken(words, words * 700, "paced restart_a");
    // the buffer always has room, so every offered word goes in at once
    if (in_full_cycles != 0) fail($sformatf("paced words waited %0d cycles for sym_ready", in_full_cycles));
    taken_cycle = last_sym_cycle;
    apb_write(ADDR_CTRL, 32'h0);
    while (sym_ready && clk_cycle - taken_cycle < 1000) @(posedge clk);
    ready_fall_cycle = clk_cycle;
    sym_quiet = 1'b1;
    // the last step's bit completes a byte, which may not be offered once the halt is pending
    if ((words - TRACEBACK_STEPS) % 8 == 0 && ready_fall_cycle - taken_cycle < 200) stream_byte_limit = bytes_for_words(words - 1);
    $display("slow: halt seen %0d cycles into the last step, %0d bytes allowed",
             ready_fall_cycle - taken_cycle, stream_byte_limit);
    wait_off(STATUS_AT_RESET);
    if (stream_bytes != stream_byte_limit) fail($sformatf("%0d bytes before the power-down, expected %0d", stream_bytes, stream_byte_limit));

    // full rate after the restart
    start_stream(CASE_RESTART_B, case_word_count[CASE_RESTART_B], case_byte_count[CASE_RESTART_B]);
    source_mode = SOURCE_FULL;
    power_up();
    wait_bytes(case_byte_count[CASE_RESTART_B], 2 * case_word_count[CASE_RESTART_B] * STEP_CYCLES, "restart_b");
  endtask

  // rst_n alone, between clk edges, with both handshakes open
  task automatic drop_rst_n(input bit mid_transfer);
    int transfers;
    int edges = 0;
    realtime offset = period_ns * random_range(5, 95) / 100.0;
    realtime drop_time;

    // three bytes or more wait in the output buffer before the source pauses, since a
    // full buffer stops the steps and sym_ready would then stay low
    if (mid_transfer) begin
      sink_mode = SINK_HELD;
      while (!dec_valid && edges < 30 * STEP_CYCLES) begin
        @(posedge clk);
        edges++;
      end
      wait_cycles(2 * 8 * STEP_CYCLES + STEP_CYCLES / 2);
    end
    open_both_handshakes();

    // take one or two bytes, then drop rst_n while the next is offered with every bit set
    edges = 0;
    if (mid_transfer) begin
      transfers = random_range(1, 2);
      clk_quiet_point();
      sink_mode = SINK_READY;
      do begin
        @(posedge clk);
        #(offset);
        edges++;
      end while (!(edges >= transfers && dec_valid && dec_ready && &dec_data) && edges < 8);
      if (!(dec_valid && dec_ready && sym_ready && &dec_data))
        fail($sformatf("no transfer in progress for rst_n: dec_valid %b dec_ready %b sym_ready %b dec_data 0x%02h",
                       dec_valid, dec_ready, sym_ready, dec_data));
      $display("rst_reset: rst_n falls at %0.3f ns during the transfer of byte %0d (0x%02h)",
               $realtime, stream_bytes, dec_data);
    end else begin
      @(posedge clk);
      #(offset);
    end

    drop_time = $realtime;
    rst_n = 1'b0;
    #0.001;
    if (sym_ready || dec_valid || dec_data != '0)
      fail($sformatf("sym_ready %b dec_valid %b dec_data 0x%02h just after rst_n fell", sym_ready, dec_valid, dec_data));
    if (mid_transfer && dec_data_change_time != drop_time) fail("the fall of dec_data with rst_n was not seen");
    source_enable = 1'b1;
    sink_mode = SINK_READY;
  endtask

  // the new stream is offered from the first cycle after the release
  task automatic release_rst_n(input int id, input int byte_limit);
    start_stream(id, case_word_count[id], byte_limit);
    repeat (random_range(6, 20)) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_rst_reset();
    logic [31:0] status;
    int bytes;
    load_case(CASE_ONES);
    load_case(CASE_RESTART_A);
    load_case(CASE_RESTART_B);
    start_stream(CASE_ONES, case_word_count[CASE_ONES], case_byte_count[CASE_ONES]);
    power_up();
    pwr_req_hold = 1'b1;

    // in the middle of an east transfer
    wait_bytes(random_range(5, 11), 200 * STEP_CYCLES, "ones before rst_n");
    drop_rst_n(1'b1);
    bytes = random_range(3, 6);
    release_rst_n(CASE_RESTART_A, case_byte_count[CASE_RESTART_A]);

    // with a byte held by dec_ready low
    wait_bytes(bytes, 200 * STEP_CYCLES, "restart_a after the first rst_n");
    drop_rst_n(1'b0);
    release_rst_n(CASE_RESTART_B, case_byte_count[CASE_RESTART_B]);

    wait_bytes(case_byte_count[CASE_RESTART_B], 2 * case_word_count[CASE_RESTART_B] * STEP_CYCLES, "restart_b after rst_n");
    apb_check(ADDR_CTRL, 32'h1);
    read_status(status);
    if (status !== (STATUS_RUNNING | STATUS_DECODING))
      fail($sformatf("STATUS 0x%08h after rst_n, expected 0x%08h", status, STATUS_RUNNING | STATUS_DECODING));
    pwr_req_hold = 1'b0;

    // CONFIG is kept through rst_n
    power_down();
    apb_write(ADDR_CONFIG, 32'h1);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(RESTART_EDGES);
    apb_check(ADDR_CONFIG, 32'h1);
    apb_check(ADDR_STATUS, STATUS_AT_RESET);
  endtask

  task automatic run_preset_reset();
    int low_seen;
    load_case(CASE_ALTPOLY);
    load_case(CASE_RESTART_A);
    program_polys(case_polys[CASE_ALTPOLY]);
    start_stream(CASE_ALTPOLY, case_word_count[CASE_ALTPOLY], case_byte_count[CASE_ALTPOLY]);
    power_up();
    wait_bytes(random_range(4, 10), 200 * STEP_CYCLES, "altpoly before presetn");
    open_both_handshakes();

    // presetn alone, between pclk edges, with an access phase held in reset
    abort_window = 1'b1;
    @(posedge pclk);
    #(random_range(5, 95) / 10.0);
    presetn = 1'b0;
    @(negedge pclk);
    psel = 1'b1;
    paddr = ADDR_STATUS;
    @(negedge pclk);
    penable = 1'b1;
    low_seen = pready_low_seen;
    repeat (3) @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    paddr = '0;
    if (pready_low_seen - low_seen < 3) fail("access phases in reset not seen");
    wait_pclk(2);

    // an access in the first cycle after the release waits for the synchronizer
    @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    low_seen = pready_low_seen;
    apb_check(ADDR_CTRL, 32'h0);
    if (pready_low_seen == low_seen) fail("access after presetn rose saw no pready low");
    sym_quiet = 1'b1;
    dec_quiet = 1'b1;
    source_enable = 1'b1;
    sink_mode = SINK_READY;

    wait_off(STATUS_AT_RESET);
    apb_check(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 4; i++) apb_check(ADDR_POLY0 + 12'(4 * i), {17'h0, POLY_AT_RESET[i]});
    abort_window = 1'b0;

    start_stream(CASE_RESTART_A, case_word_count[CASE_RESTART_A], case_byte_count[CASE_RESTART_A]);
    power_up();
    wait_bytes(case_byte_count[CASE_RESTART_A], 2 * case_word_count[CASE_RESTART_A] * STEP_CYCLES, "restart_a after presetn");
    apb_check(ADDR_STATUS, STATUS_RUNNING | STATUS_DECODING);

    // CONFIG is cleared by presetn
    power_down();
    apb_write(ADDR_CONFIG, 32'h1);
    apb_check(ADDR_CONFIG, 32'h1);
    @(posedge pclk);
    #(random_range(5, 95) / 10.0);
    presetn = 1'b0;
    wait_pclk(6);
    @(negedge pclk);
    presetn = 1'b1;
    apb_check(ADDR_CONFIG, 32'h0);
    wait_off(STATUS_AT_RESET);
  endtask

  task automatic run_apb();
    logic [31:0] status;
    logic [11:0] refused [16] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h009, 12'h00C, 12'h011, 12'h013,
                                12'h01D, 12'h020, 12'h024, 12'h030, 12'h100, 12'h404, 12'h800, 12'hFFC};
    load_case(CASE_ALTPOLY);
    wait_pclk(10);

    // reset values
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_STATUS, STATUS_AT_RESET);
    apb_check(ADDR_CONFIG, 32'h0);
    for (int i = 0; i < 4; i++) apb_check(ADDR_POLY0 + 12'(4 * i), {17'h0, POLY_AT_RESET[i]});

    // unmapped and misaligned addresses
    foreach (refused[i]) apb_check(refused[i], 32'h0, 1'b1);
    foreach (refused[i]) apb_write(refused[i], 32'hFFFF_FFFF, 1'b1);
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_STATUS, STATUS_AT_RESET);
    apb_check(ADDR_CONFIG, 32'h0);
    for (int i = 0; i < 4; i++) apb_check(ADDR_POLY0 + 12'(4 * i), {17'h0, POLY_AT_RESET[i]});
    if (pwr_req !== 1'b0) fail("pwr_req high after refused writes");

    // unlisted bits
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    apb_check(ADDR_CONFIG, 32'h1);
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFE);
    apb_check(ADDR_CONFIG, 32'h0);
    apb_write(ADDR_CONFIG, 32'h1);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_check(ADDR_CTRL, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_STATUS, STATUS_AT_RESET);
    for (int i = 0; i < 4; i++) begin
      apb_write(ADDR_POLY0 + 12'(4 * i), 32'hFFFF_FFFF);
      apb_check(ADDR_POLY0 + 12'(4 * i), 32'h0000_7FFF);
      apb_write(ADDR_POLY0 + 12'(4 * i), 32'hA5A5_0000 | (32'h1234 << i));
      apb_check(ADDR_POLY0 + 12'(4 * i), (32'h1234 << i) & 32'h7FFF);
    end
    apb_check(ADDR_CONFIG, 32'h1);
    apb_write(ADDR_CONFIG, 32'h0);
    apb_check(ADDR_CONFIG, 32'h0);
    wait_pclk(20);
    if (pwr_req !== 1'b0) fail("pwr_req high with POWER_ON clear");

    // other polynomials, held in REQ by a slow board
    program_polys(case_polys[CASE_ALTPOLY]);
    start_stream(CASE_ALTPOLY, case_word_count[CASE_ALTPOLY], case_byte_count[CASE_ALTPOLY]);
    board_min = 40;
    board_max = 40;
    apb_write(ADDR_CTRL, 32'h1);
    apb_check(ADDR_STATUS, STATUS_IN_REQ);
    check_poly_refused(0, case_polys[CASE_ALTPOLY][0]);
    check_config_refused(1'b0);
    power_up(1'b0);
    apb_check(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 4; i++) check_poly_refused(i, case_polys[CASE_ALTPOLY][i]);
    check_config_refused(1'b0);
    wait_bytes(case_byte_count[CASE_ALTPOLY], 2 * case_word_count[CASE_ALTPOLY] * STEP_CYCLES, "altpoly");

    // WAIT_LOW while the board is slow to remove the supply
    apb_write(ADDR_CTRL, 32'h0);
    do read_status(status); while (status[10:8] == 3'(SEQ_RUN));
    wait_cycles(10);
    sym_quiet = 1'b1;
    wait_pwr_req(1'b0, 3000);
    dec_quiet = 1'b1;
    apb_check(ADDR_STATUS, STATUS_WAIT_LOW);
    check_poly_refused(3, case_polys[CASE_ALTPOLY][3]);
    check_config_refused(1'b0);
    wait_off(STATUS_AT_RESET);
    board_min = 2;
    board_max = 12;

    // generators without an end tap
    load_case(CASE_TAPS);
    program_polys(case_polys[CASE_TAPS]);
    start_stream(CASE_TAPS, case_word_count[CASE_TAPS], case_byte_count[CASE_TAPS]);
    power_up();
    wait_bytes(case_byte_count[CASE_TAPS], 2 * case_word_count[CASE_TAPS] * STEP_CYCLES, "taps");
    power_down();
    program_polys(POLY_AT_RESET);
  endtask

  task automatic run_powercycle();
    logic [31:0] status;
    int id;
    int words;
    int kept;
    load_case(CASE_RESTART_A);
    load_case(CASE_RESTART_B);

    // halt with 0 to 7 bits in the packer, after every step of the stream is done
    for (int fill = 0; fill < 8; fill++) begin
      id = (fill % 2 == 0) ? CASE_RESTART_A : CASE_RESTART_B;
      words = TRACEBACK_STEPS + 16 + fill;
      start_stream(id, words, 2);
      power_up();
      wait_taken(words, 2 * words * STEP_CYCLES, $sformatf("fill %0d", fill));
      wait_bytes(2, 12 * STEP_CYCLES, $sformatf("fill %0d", fill));
      wait_cycles(10 * STEP_CYCLES);
      apb_write(ADDR_CTRL, 32'h0);
      fork
        wait_sym_ready_low(100);
        config_writes_until_drop(1'b0, fill % 3);
      join
      stream_word_limit = case_word_count[id];
      wait_off(STATUS_AT_RESET);
      if (stream_bytes != 2) fail($sformatf("fill %0d: %0d bytes, expected 2", fill, stream_bytes));
      if (stream_taken != words) fail($sformatf("fill %0d: %0d words taken, expected %0d", fill, stream_taken, words));
    end
    if (config_drop_writes == 0) fail("no refused CONFIG write had its access phase in DROP");

    // a byte offered while dec_ready is low is kept through the halt, and no other follows
    start_stream(CASE_RESTART_A, case_word_count[CASE_RESTART_A], case_byte_count[CASE_RESTART_A]);
    power_up();
    wait_bytes(random_range(2, 5), 200 * STEP_CYCLES, "restart_a before dec_ready low");
    sink_mode = SINK_HELD;
    wait_cycles(random_range(40, 60) * STEP_CYCLES);
    if (!dec_valid) fail("no byte offered after dec_ready was held low");
    kept = stream_bytes;
    apb_write(ADDR_CTRL, 32'h0);
    wait_cycles(3 * STEP_CYCLES);
    read_status(status);
    if (status[10:8] != 3'(SEQ_DOWN) || (status & (STATUS_PWR_REQ | STATUS_CORE_OFF | STATUS_HALTED | STATUS_DECODING))
        != (STATUS_PWR_REQ | STATUS_DECODING))
      fail($sformatf("STATUS 0x%08h while a byte is held in DOWN", status));
    check_poly_refused(1, POLY_AT_RESET[1]);
    check_config_refused(1'b0);
    if (!pwr_req || sym_ready || !dec_valid) fail("ports not as expected while a byte is held in DOWN");
    sym_quiet = 1'b1;
    halt_keep_pending = 1'b1;
    sink_mode = SINK_READY;
    wait_off(STATUS_AT_RESET);
    if (stream_bytes != kept + 1) fail($sformatf("%0d bytes delivered in the halt, expected 1", stream_bytes - kept));

    // decoding from equal metrics after the last power-up
    start_stream(CASE_RESTART_B, case_word_count[CASE_RESTART_B], case_byte_count[CASE_RESTART_B]);
    power_up();
    wait_bytes(case_byte_count[CASE_RESTART_B], 2 * case_word_count[CASE_RESTART_B] * STEP_CYCLES, "restart_b");
    power_down();
  endtask

  // pwr_ack rises at a negedge and falls three pclk edges later. An access issued a cycle after
  // the rise ends at the fourth edge, in the first UP cycle, and the next at the seventh, in the
  // first ABORT cycle. STATUS reads show the states, and CONFIG writes at the same edges are refused.
  task automatic ack_pulse_abort(input bit config_writes);
    logic [31:0] status;
    int rise_edge;
    int expected_state [2] = '{SEQ_UP, SEQ_ABORT};
    apb_write(ADDR_CTRL, 32'h1);
    wait_pwr_req(1'b1, 20);
    abort_window = 1'b1;
    sym_quiet = 1'b0;
    dec_quiet = 1'b0;
    core_isolated = 1'b0;
    @(negedge pclk);
    pwr_ack = 1'b1;
    rise_edge = pclk_edges;
    fork
      begin
        wait_pclk(3);
        @(negedge pclk);
        pwr_ack = 1'b0;
      end
      begin
        @(negedge pclk);
        for (int i = 0; i < 2; i++) begin
          if (config_writes) begin
            apb_write(ADDR_CONFIG, 32'h1, 1'b1);
          end else begin
            read_status(status);
            if (status[10:8] != 3'(expected_state[i]))
              fail($sformatf("SEQ_STATE %0d at pclk edge %0d after the pwr_ack pulse, expected %0d",
                             status[10:8], apb_done_edge - rise_edge, expected_state[i]));
          end
          if (apb_done_edge != rise_edge + 4 + 3 * i)
            fail($sformatf("access ended %0d pclk edges after pwr_ack rose", apb_done_edge - rise_edge));
        end
      end
    join
    wait_off(STATUS_AT_RESET | STATUS_ACK_LOST);
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_CONFIG, 32'h0);
    apb_write(ADDR_STATUS, STATUS_ACK_LOST);
    apb_check(ADDR_STATUS, STATUS_AT_RESET);
    abort_window = 1'b0;
  endtask

  task automatic run_pwrack();
    logic [31:0] status;
    load_case(CASE_RESTART_A);
    load_case(CASE_RESTART_B);
    wait_pclk(10);

    // stale pwr_ack holds OFF
    board_auto = 1'b0;
    pwr_ack = 1'b1;
    wait_pclk(5);
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(40);
    if (pwr_req !== 1'b0) fail("pwr_req high while pwr_ack is stale high");
    apb_check(ADDR_STATUS, STATUS_CORE_OFF | STATUS_PWR_ACK);
    apb_write(ADDR_POLY0, 32'h1111);
    apb_check(ADDR_POLY0, 32'h1111);
    apb_write(ADDR_POLY0, {17'h0, POLY_AT_RESET[0]});
    #(random_range(1, 99) / 10.0);
    pwr_ack = 1'b0;
    wait_pwr_req(1'b1, 20);

    // a glitch between pclk edges in REQ
    apb_check(ADDR_STATUS, STATUS_IN_REQ);
    check_poly_refused(2, POLY_AT_RESET[2]);
    @(negedge pclk);
    #1.0;
    pwr_ack = 1'b1;
    #2.0;
    pwr_ack = 1'b0;
    wait_pclk(10);
    apb_check(ADDR_STATUS, STATUS_IN_REQ);

    // power-up, then the supply lost while running
    start_stream(CASE_RESTART_A, case_word_count[CASE_RESTART_A], case_byte_count[CASE_RESTART_A]);
    board_auto = 1'b1;
    power_up(1'b0);
    wait_bytes(random_range(4, 9), 200 * STEP_CYCLES, "restart_a before the supply drop");
    open_both_handshakes();
    abort_window = 1'b1;
    board_auto = 1'b0;
    #(random_range(1, 99) / 10.0);
    pwr_ack = 1'b0;
    #80.0;
    sym_quiet = 1'b1;
    dec_quiet = 1'b1;
    source_enable = 1'b1;
    sink_mode = SINK_READY;
    wait_off(STATUS_AT_RESET | STATUS_ACK_LOST);
    apb_check(ADDR_CTRL, 32'h0);

    // ACK_LOST clears only with a 1 in bit 4
    apb_write(ADDR_STATUS, 32'h0);
    apb_check(ADDR_STATUS, STATUS_AT_RESET | STATUS_ACK_LOST);
    apb_write(ADDR_STATUS, ~STATUS_ACK_LOST);
    apb_check(ADDR_STATUS, STATUS_AT_RESET | STATUS_ACK_LOST);
    apb_write(ADDR_STATUS, STATUS_ACK_LOST);
    apb_check(ADDR_STATUS, STATUS_AT_RESET);
    abort_window = 1'b0;

    // recovery
    board_auto = 1'b1;
    start_stream(CASE_RESTART_B, case_word_count[CASE_RESTART_B], case_byte_count[CASE_RESTART_B]);
    power_up();
    wait_bytes(case_byte_count[CASE_RESTART_B], 2 * case_word_count[CASE_RESTART_B] * STEP_CYCLES, "restart_b after recovery");
    power_down();

    // a pulse that the synchronizer catches starts the power-up, and its fall aborts it
    source_enable = 1'b0;
    board_auto = 1'b0;
    ack_pulse_abort(1'b0);
    ack_pulse_abort(1'b1);

    // POWER_ON cleared in REQ
    apb_write(ADDR_CTRL, 32'h1);
    wait_pwr_req(1'b1, 20);
    apb_write(ADDR_CTRL, 32'h0);
    apb_check(ADDR_STATUS, STATUS_IN_REQ);
    board_auto = 1'b1;
    wait_pwr_ack(1'b1, 100);
    sym_quiet = 1'b0;
    dec_quiet = 1'b0;
    core_isolated = 1'b0;
    begin
      int waited = 0;
      while (!sym_ready && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (!sym_ready) fail("the core never came up after POWER_ON was cleared in REQ");
    end
    wait_off(STATUS_AT_RESET);
    apb_check(ADDR_CTRL, 32'h0);

    // POWER_ON set in WAIT_LOW
    source_enable = 1'b1;
    start_stream(CASE_RESTART_A, TRACEBACK_STEPS + 32, 4);
    power_up();
    wait_bytes(1, 100 * STEP_CYCLES, "restart_a before WAIT_LOW");
    board_auto = 1'b0;
    apb_write(ADDR_CTRL, 32'h0);
    wait_pwr_req(1'b0, 3000);
    sym_quiet = 1'b1;
    dec_quiet = 1'b1;
    core_isolated = 1'b1;
    apb_check(ADDR_STATUS, STATUS_WAIT_LOW);
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(20);
    apb_check(ADDR_STATUS, STATUS_WAIT_LOW);
    start_stream(CASE_RESTART_B, TRACEBACK_STEPS + 32, 4);
    pwr_ack = 1'b0;
    wait_pwr_req(1'b1, 20);
    board_auto = 1'b1;
    power_up(1'b0);
    wait_bytes(4, 200 * STEP_CYCLES, "restart_b after WAIT_LOW");
  endtask

  task automatic run_ties();
    load_case(CASE_TIES);
    load_case(CASE_TIECASE);
    start_stream(CASE_TIES, case_word_count[CASE_TIES], case_byte_count[CASE_TIES]);
    power_up();
    wait_bytes(case_byte_count[CASE_TIES], 2 * case_word_count[CASE_TIES] * STEP_CYCLES, "ties");
    power_down();
    start_stream(CASE_TIECASE, case_word_count[CASE_TIECASE], case_byte_count[CASE_TIECASE]);
    power_up();
    wait_bytes(case_byte_count[CASE_TIECASE], 2 * case_word_count[CASE_TIECASE] * STEP_CYCLES, "tiecase");

    // metrics past the 16-bit wrap
    load_case(CASE_WRAP);
    power_down();
    start_stream(CASE_WRAP, case_word_count[CASE_WRAP], case_byte_count[CASE_WRAP]);
    power_up();
    wait_bytes(case_byte_count[CASE_WRAP], 2 * case_word_count[CASE_WRAP] * STEP_CYCLES, "wrap");
  endtask

  task automatic run_testmode();
    logic [31:0] status;
    logic [31:0] request_mask = STATUS_PWR_REQ | STATUS_PWR_ACK | STATUS_ACK_LOST | STATUS_SEQ_STATE;
    int words = TRACEBACK_STEPS + 24;
    load_case(CASE_RESTART_A);
    start_stream(CASE_RESTART_A, words, bytes_for_words(words));
    wait_taken(1, 100, "first word in test mode");
    wait_bytes(bytes_for_words(words), 2 * words * STEP_CYCLES, "restart_a in test mode");
    if (pwr_req !== 1'b1) fail("pwr_req low in test mode");

    // power-on request in test mode
    // drop pwr_ack by hand before the request and raise it after: the board follows the forced
    // pwr_req, so its pwr_ack stays high and holds the sequencer out of OFF
    board_auto = 1'b0;
    @(negedge pclk);
    pwr_ack = 1'b0;
    wait_status(STATUS_SEQ_STATE, SEQ_OFF << 8, "OFF in test mode after pwr_ack fell", status);
    apb_write(ADDR_CTRL, 32'h1);
    read_status(status);
    if ((status & request_mask) != (STATUS_PWR_REQ | (SEQ_REQ << 8)))
      fail($sformatf("STATUS 0x%08h in test mode after the power-on request, expected REQ with PWR_REQ alone", status));
    @(negedge pclk);
    pwr_ack = 1'b1;

    // core reported running
    wait_status(STATUS_SEQ_STATE | STATUS_CORE_ON, STATUS_CORE_ON | (SEQ_RUN << 8),
                "RUN with CORE_ON in test mode", status);
    read_status(status);
    if (status !== (STATUS_RUNNING | STATUS_DECODING))
      fail($sformatf("STATUS 0x%08h in RUN in test mode, expected 0x%08h", status, STATUS_RUNNING | STATUS_DECODING));
    apb_check(ADDR_CTRL, 32'h1);
  endtask

  // test mode is static, so it is set before time advances
  initial begin
    void'($value$plusargs("test=%s", test_name));
    test_mode = (test_name == "testmode");
    sym_quiet = !test_mode;
    dec_quiet = !test_mode;
    core_isolated = !test_mode;
    pwr_req_hold = test_mode;
  end

  // power-on with both resets low and the clocks stopped
  initial begin
    #1.0;
    if (test_mode) begin
      if (pwr_req !== 1'b1) fail("pwr_req not high in test mode before any clock edge");
    end else if (pwr_req !== 1'b0 || sym_ready !== 1'b0 || dec_valid !== 1'b0) begin
      fail($sformatf("pwr_req %b sym_ready %b dec_valid %b before any clock edge", pwr_req, sym_ready, dec_valid));
    end
  end

  initial begin
    int clk_period_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5A5A);
    if (random_state == 0) random_state = 1;

    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ns = (clk_period_ps / 2) / 1000.0;
    clk_low_ns = (clk_period_ps - clk_period_ps / 2) / 1000.0;
    pclk_start_ns = 2.0 + random_range(0, 9999) / 1000.0;
    case (test_name)
      "workload", "peak", "preset_reset": watchdog_cycles = 250_000;
      "rst_reset":    watchdog_cycles = 450_000;
      "ties":         watchdog_cycles = 1_000_000;
      "backpressure": watchdog_cycles = 400_000;
      "signed":       watchdog_cycles = 800_000;
      "slow", "pwrack": watchdog_cycles = 350_000;
      "powercycle":   watchdog_cycles = 800_000;
      default:        watchdog_cycles = 300_000;
    endcase
    watchdog_ns = period_ns * watchdog_cycles;

    #2.0;
    fork
      run_clk();
      run_pclk();
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        $finish;
      end
    join_none

    // reset, held for several cycles of both clocks
    repeat (6) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_pclk(4);

    case (test_name)
      "workload":     run_full_rate(CASE_WORKLOAD);
      "peak":         run_full_rate(CASE_PEAK);
      "backpressure": run_backpressure();
      "signed":       run_signed();
      "slow":         run_slow();
      "rst_reset":    run_rst_reset();
      "preset_reset": run_preset_reset();
      "apb":          run_apb();
      "powercycle":   run_powercycle();
      "pwrack":       run_pwrack();
      "ties":         run_ties();
      "testmode":     run_testmode();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(200);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
