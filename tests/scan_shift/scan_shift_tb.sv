`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PCLK_CHAIN = 15;
  localparam int CYCLES = 2000;
  localparam int MAX_LENGTH = 1000;
  localparam real PERIOD = 10.0;

  // pclk runs a quarter period behind clk, since the two clocks are unrelated
  localparam real PCLK_OFFSET = 2.5;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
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
  logic        pwr_ack = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // stimulus and response, one bit per chain and cycle
  logic in_bits [CHAINS][CYCLES];
  logic out_bits [CHAINS][CYCLES];
  int unsigned stream_seed = 1;

  initial begin
    void'($value$plusargs("stream_seed=%d", stream_seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      void'($urandom(stream_seed * CHAINS + chain));
      for (int t = 0; t < CYCLES; t++) in_bits[chain][t] = 1'($urandom);
    end
  end

  // pwr_req is forced high by test_mode from the start
  bit pwr_req_watched = 1'b0;
  int pwr_req_checks = 0;

  initial begin
    #0.1;
    pwr_req_watched = 1'b1;
    if (pwr_req !== 1'b1) fail($sformatf("pwr_req %b with test_mode high", pwr_req));
  end

  always @(pwr_req) begin
    if (pwr_req_watched) fail($sformatf("pwr_req changed to %b", pwr_req));
  end

  // each process makes its own clock, drives scan_in a quarter period after the
  // fall and reads scan_out just before the rise
  bit clk_done = 1'b0;
  bit pclk_done = 1'b0;

  initial begin
    #0.5;
    for (int t = 0; t < CYCLES; t++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < PCLK_CHAIN; chain++) scan_in[chain] = in_bits[chain][t];
      #(PERIOD / 4);
      for (int chain = 0; chain < PCLK_CHAIN; chain++) out_bits[chain][t] = scan_out[chain];
      if (pwr_req !== 1'b1) fail($sformatf("pwr_req %b at clk cycle %0d", pwr_req, t));
      pwr_req_checks++;
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
    clk_done = 1'b1;
  end

  initial begin
    #(0.5 + PCLK_OFFSET);
    for (int t = 0; t < CYCLES; t++) begin
      #(PERIOD / 4);
      scan_in[PCLK_CHAIN] = in_bits[PCLK_CHAIN][t];
      #(PERIOD / 4);
      out_bits[PCLK_CHAIN][t] = scan_out[PCLK_CHAIN];
      pclk = 1'b1;
      #(PERIOD / 2);
      pclk = 1'b0;
    end
    pclk_done = 1'b1;
  end

  // scan_out[t] must equal scan_in[t - length] ^ polarity from t = length on
  function automatic bit fits(int chain, int length, logic polarity);
    for (int t = length; t < CYCLES; t++) begin
      if (out_bits[chain][t] !== (in_bits[chain][t - length] ^ polarity)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // first cycle from which scan_out stays known
  function automatic int known_from(int chain);
    int t = CYCLES;
    while (t > 0 && !$isunknown(out_bits[chain][t - 1])) t--;
    return t;
  endfunction

  // closest fit of a chain that fits no length, over the cycles that every length covers
  task automatic explain(int chain);
    int unknown = 0;
    int best_agree = -1;
    int best_length = 0;
    logic best_polarity = 1'b0;
    for (int t = MAX_LENGTH; t < CYCLES; t++) begin
      if ($isunknown(out_bits[chain][t])) unknown++;
    end
    for (int length = 1; length <= MAX_LENGTH; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int agree = 0;
        for (int t = MAX_LENGTH; t < CYCLES; t++) begin
          if (out_bits[chain][t] === (in_bits[chain][t - length] ^ 1'(polarity))) agree++;
        end
        if (agree > best_agree) begin
          best_agree = agree;
          best_length = length;
          best_polarity = 1'(polarity);
        end
      end
    end
    fail($sformatf("chain %0d fits no length from 1 to %0d: %0d unknown bits after cycle %0d, closest length %0d polarity %0d agrees in %0d of %0d",
                   chain, MAX_LENGTH, unknown, MAX_LENGTH, best_length, best_polarity, best_agree, CYCLES - MAX_LENGTH));
  endtask

  // lengths and polarities counted in the netlist, when given
  int netlist_length [CHAINS];
  int netlist_polarity [CHAINS];
  bit netlist_given = 1'b0;

  task automatic read_netlist_counts(input string file_name);
    int file = $fopen(file_name, "r");
    int chain, length, polarity;
    if (file == 0) begin
      fail($sformatf("cannot read %s", file_name));
      return;
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, length, polarity) != 3 || chain != line) begin
        fail($sformatf("%s: line %0d unreadable", file_name, line + 1));
        break;
      end
      netlist_length[chain] = length;
      netlist_polarity[chain] = polarity;
    end
    $fclose(file);
    netlist_given = 1'b1;
  endtask

  int length_found [CHAINS];
  int polarity_found [CHAINS];

  // the bits that stand at the clamps' data inputs after the last edge, from the fitted
  // length and polarity of each core chain (0 for a chain that fits none)
  localparam int CORE_CHAINS = 14;
  function automatic logic [CORE_CHAINS-1:0] chain_ends();
    logic [CORE_CHAINS-1:0] ends;
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      ends[chain] = length_found[chain] == 0 ? 1'b0
                  : in_bits[chain][CYCLES - length_found[chain]] ^ 1'(polarity_found[chain]);
    return ends;
  endfunction

  string counts_file = "";

  initial begin
    wait (clk_done && pclk_done);
    #1;

    if ($value$plusargs("chains=%s", counts_file)) read_netlist_counts(counts_file);

    $display("chain  clock  length  polarity  known from  netlist");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int fitted;
      string netlist_note;
      fitted = 0;
      netlist_note = "";
      length_found[chain] = 0;
      polarity_found[chain] = 0;
      for (int length = 1; length <= MAX_LENGTH; length++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (fits(chain, length, 1'(polarity))) begin
            fitted++;
            length_found[chain] = length;
            polarity_found[chain] = polarity;
          end
        end
      end

      if (netlist_given) begin
        netlist_note = netlist_length[chain] == 0 ? "broken"
                                                  : $sformatf("%0d %0d", netlist_length[chain], netlist_polarity[chain]);
      end
      if (fitted == 1) begin
        $display("%5d  %5s  %6d  %8d  %10d  %s", chain, chain == PCLK_CHAIN ? "pclk" : "clk",
                 length_found[chain], polarity_found[chain], known_from(chain), netlist_note);
      end else begin
        $display("%5d  %5s  %6s  %8s  %10d  %s", chain, chain == PCLK_CHAIN ? "pclk" : "clk", "-", "-",
                 known_from(chain), netlist_note);
      end

      if (fitted == 0) explain(chain);
      if (fitted > 1) fail($sformatf("chain %0d fits %0d lengths or polarities", chain, fitted));
      if (fitted == 1 && netlist_given && netlist_length[chain] == 0)
        fail($sformatf("chain %0d shifts, but its trace in the netlist breaks", chain));
      else if (fitted == 1 && netlist_given &&
               (length_found[chain] != netlist_length[chain] || polarity_found[chain] != netlist_polarity[chain]))
        fail($sformatf("chain %0d shifts as length %0d polarity %0d, the netlist holds %0d flops and polarity %0d",
                       chain, length_found[chain], polarity_found[chain], netlist_length[chain], netlist_polarity[chain]));
    end

    // out of test mode with rst_n low, isolation closes at once: the core chains' outputs,
    // whose last flops still hold random shifted bits, must read 0 through their clamps
    pwr_req_watched = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    #2;
    $display("core chain ends before the clamps: %0d ones of %0d; scan_out[13:0] with isolation closed: %b",
             $countones(chain_ends()), CORE_CHAINS, scan_out[CORE_CHAINS-1:0]);
    if (scan_out[CORE_CHAINS-1:0] !== '0)
      fail($sformatf("scan_out[13:0] %b with test_mode and rst_n low, where the clamps hold 0", scan_out[CORE_CHAINS-1:0]));
    if (chain_ends() === '0)
      fail("every core chain ends on 0, so the isolation check shows nothing");

    $display("%0d cycles of each clock, %0d checks of pwr_req", CYCLES, pwr_req_checks);
    if (error_count == 0) begin
      $display("scan_shift simulation: PASS");
    end else begin
      $display("scan_shift simulation: FAIL (%0d errors)", error_count);
      $error("scan_shift failed");
    end
    $finish;
  end

endmodule
