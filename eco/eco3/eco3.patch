diff --git a/design.json b/design.json
index 94241d2..8eea3c6 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
    "+test=peak",
    "+test=backpressure +seed=1",
    "+test=signed +seed=2",
-   "+test=slow",
+   "+test=slow +verilator+rand+reset+1",
    "+test=rst_reset",
    "+test=preset_reset",
    "+test=apb",
diff --git a/rtl/vd_core.sv b/rtl/vd_core.sv
index a1c5127..3797d8c 100644
--- a/rtl/vd_core.sv
+++ b/rtl/vd_core.sv
@@ -109,6 +109,7 @@ module vd_core (
   vd_step_ctrl u_ctrl (
     .clk            (clk),
     .rst_n          (ctrl_rst_n),
+    .core_rst_n     (rst_n),
     .fifo_not_empty (fifo_not_empty),
     .out_room       (out_room),
     .out_idle       (out_idle),
@@ -204,6 +205,7 @@ module vd_core (
   vd_dec_mem u_dec (
     .clk             (clk),
     .rst_n           (dec_rst_n),
+    .core_rst_n      (rst_n),
     .scan_en         (scan_en),
     .row_valid       (row_valid),
     .row             (row),
@@ -221,6 +223,7 @@ module vd_core (
   vd_traceback u_tb (
     .clk             (clk),
     .rst_n           (tb_rst_n),
+    .core_rst_n      (rst_n),
     .step_start      (step_start),
     .tb_enable       (tb_enable),
     .tb_slot         (tb_slot),
@@ -240,6 +243,7 @@ module vd_core (
   vd_out_pack u_out (
     .clk       (clk),
     .rst_n     (out_rst_n),
+    .core_rst_n (rst_n),
     .bit_valid (bit_valid),
     .bit_value (bit_value),
     .halt_req  (halt_req),
@@ -251,7 +255,8 @@ module vd_core (
   );
 
 `ifndef SYNTHESIS
-  // rst_n is checked as well, since the unit resets hold their power-up value at the first edge
+  // rst_n is checked as well, since the unit resets hold their power-up value at the first edge;
+  // the units' own assertions take rst_n as core_rst_n for the same reason
   head_held_before_start: assert property (@(posedge clk) disable iff (!rst_n || !fifo_rst_n)
     step_start |-> $stable(fifo_head));
 `endif
diff --git a/rtl/vd_dec_mem.sv b/rtl/vd_dec_mem.sv
index e7b2e96..419a4ca 100644
--- a/rtl/vd_dec_mem.sv
+++ b/rtl/vd_dec_mem.sv
@@ -1,6 +1,8 @@
 module vd_dec_mem (
   input  logic        clk,
   input  logic        rst_n,
+  // the core's reset input, read by the assertions alone
+  input  logic        core_rst_n,
   input  logic        scan_en,
   input  logic        row_valid,
   input  logic [7:0]  row,
@@ -170,11 +172,11 @@ module vd_dec_mem (
   end
 
 `ifndef SYNTHESIS
-  read_slot_range: assert property (@(posedge clk) disable iff (!rst_n)
+  read_slot_range: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
     tb_rd_valid |-> tb_rd_slot < 7'(DECISION_SLOTS));
-  read_slot_not_written: assert property (@(posedge clk) disable iff (!rst_n)
+  read_slot_not_written: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
     tb_rd_valid |-> tb_rd_slot != step_slot);
-  single_return: assert property (@(posedge clk) disable iff (!rst_n)
+  single_return: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
     $onehot0(bank_bit_valid));
 `endif
 
diff --git a/rtl/vd_out_pack.sv b/rtl/vd_out_pack.sv
index 8799519..52b6f5f 100644
--- a/rtl/vd_out_pack.sv
+++ b/rtl/vd_out_pack.sv
@@ -1,6 +1,8 @@
 module vd_out_pack (
   input  logic       clk,
   input  logic       rst_n,
+  // the core's reset input, read by the assertions alone
+  input  logic       core_rst_n,
   input  logic       bit_valid,
   input  logic       bit_value,
   input  logic       halt_req,
@@ -101,7 +103,7 @@ module vd_out_pack (
   assign idle = halt_req && !dec_valid;
 
 `ifndef SYNTHESIS
-  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
+  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
     push && !pop |-> count != FULL);
 `endif
 
diff --git a/rtl/vd_power_ctrl.sv b/rtl/vd_power_ctrl.sv
index 4ad08c4..4f1e9bb 100644
--- a/rtl/vd_power_ctrl.sv
+++ b/rtl/vd_power_ctrl.sv
@@ -52,7 +52,8 @@ module vd_power_ctrl (
     .data_out (run)
   );
 
-  // next state
+  // next state: a power-up that loses the run request or power before CTRL_ON stops with the
+  // handshake clamps closed
   always_comb begin
     state_next = state_q;
     case (state_q)
@@ -62,21 +63,21 @@ module vd_power_ctrl (
         end
       end
       CTRL_RESET: begin
-        if (!power) begin
+        if (!power || !run) begin
           state_next = CTRL_STOP;
         end else if (count_q == RESET_LAST) begin
           state_next = CTRL_WAKE;
         end
       end
       CTRL_WAKE: begin
-        if (!power) begin
+        if (!power || !run) begin
           state_next = CTRL_STOP;
         end else begin
           state_next = CTRL_OPEN;
         end
       end
       CTRL_OPEN: begin
-        if (!power) begin
+        if (!power || !run) begin
           state_next = CTRL_STOP;
         end else if (count_q == OPEN_LAST) begin
           state_next = CTRL_ON;
diff --git a/rtl/vd_step_ctrl.sv b/rtl/vd_step_ctrl.sv
index aa43fe0..7ba07ea 100644
--- a/rtl/vd_step_ctrl.sv
+++ b/rtl/vd_step_ctrl.sv
@@ -1,6 +1,8 @@
 module vd_step_ctrl (
   input  logic       clk,
   input  logic       rst_n,
+  // the core's reset input, read by the assertions alone
+  input  logic       core_rst_n,
   input  logic       fifo_not_empty,
   input  logic       out_room,
   input  logic       out_idle,
@@ -85,7 +87,7 @@ module vd_step_ctrl (
   end
 
 `ifndef SYNTHESIS
-  term_row_follows: assert property (@(posedge clk) disable iff (!rst_n)
+  term_row_follows: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
     !step_cycle[8] |-> term_row == step_cycle[7:0]);
 `endif
 
diff --git a/rtl/vd_traceback.sv b/rtl/vd_traceback.sv
index 7da8795..b08ef24 100644
--- a/rtl/vd_traceback.sv
+++ b/rtl/vd_traceback.sv
@@ -1,6 +1,8 @@
 module vd_traceback (
   input  logic        clk,
   input  logic        rst_n,
+  // the core's reset input, read by the assertions alone
+  input  logic        core_rst_n,
   input  logic        step_start,
   input  logic        tb_enable,
   input  logic [6:0]  tb_slot,
@@ -102,11 +104,11 @@ module vd_traceback (
   assign tb_busy = requesting | (|read_stage) | bit_valid;
 
 `ifndef SYNTHESIS
-  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
+  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
     start |-> !tb_busy);
-  bit_in_return_cycle: assert property (@(posedge clk) disable iff (!rst_n)
+  bit_in_return_cycle: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
     tb_rd_bit_valid == read_stage[4]);
-  in_flight_copy: assert property (@(posedge clk) disable iff (!rst_n)
+  in_flight_copy: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
     in_flight == |read_stage);
 `endif
 
diff --git a/tb/bugloss_vd_tb.sv b/tb/bugloss_vd_tb.sv
index b246037..6a6c128 100644
--- a/tb/bugloss_vd_tb.sv
+++ b/tb/bugloss_vd_tb.sv
@@ -78,8 +78,8 @@ module bugloss_vd_tb;
   // ports
   logic        clk = 1'b0;
   logic        pclk = 1'b0;
-  logic        rst_n = 1'b0;
-  logic        presetn = 1'b0;
+  logic        rst_n = 1'b1;
+  logic        presetn = 1'b1;
   logic        sym_valid = 1'b0;
   logic        sym_ready;
   logic [15:0] sym_data = '0;
@@ -441,21 +441,24 @@ module bugloss_vd_tb;
       fail($sformatf("dec_data changed to 0x%02h between clk edges while dec_valid is high", dec_data));
   end
 
-  // power handshake order
+  // power handshake order, judged once the resets are low
+  bit      ports_judged = 1'b0;
   realtime ack_fall_time = -100.0;
 
   always @(negedge pwr_ack) ack_fall_time = $realtime;
 
   always @(posedge pwr_req) begin
-    if (!test_mode) begin
+    if (!test_mode && ports_judged) begin
       if (pwr_ack) fail("pwr_req rose while pwr_ack is high");
       else if ($realtime - ack_fall_time < 10.0) fail("pwr_req rose before pwr_ack low could be synchronized");
     end
   end
 
   always @(negedge pwr_req) begin
-    if (!test_mode && (sym_ready || dec_valid)) fail("pwr_req fell while sym_ready or dec_valid is high");
-    if (pwr_req_hold) fail("pwr_req fell where the sequencer must stay powered");
+    if (ports_judged) begin
+      if (!test_mode && (sym_ready || dec_valid)) fail("pwr_req fell while sym_ready or dec_valid is high");
+      if (pwr_req_hold) fail("pwr_req fell where the sequencer must stay powered");
+    end
   end
 
   // board supply, which follows pwr_req after a few pclk cycles unless a run drives pwr_ack itself
@@ -1069,6 +1072,78 @@ module bugloss_vd_tb;
     pwr_req_hold = 1'b0;
     power_down();
     apb_check(ADDR_CONFIG, {27'h0, config_of(1'b1, CODE_INV_OF[3])});
+
+    // rst_n released shortly before a power-down, then a full power-up
+    apb_write(ADDR_CONFIG, 32'h0);
+    foreach (release_points[i]) release_before_down(release_points[i][0], release_points[i][1]);
+    start_stream(CASE_RESTART_B, TRACEBACK_STEPS + 32, 4);
+    power_up();
+    wait_bytes(4, 200 * STEP_CYCLES, "restart_b after rst_n ahead of DOWN");
+    power_down();
+  endtask
+
+  // rst_n low for a few clk cycles, released a few cycles before the sequencer goes from RUN
+  // to DOWN. The power controller leaves reset while RUN is still asked for, and the power-down
+  // must keep the stream closed and still complete.
+  localparam int HALT_EDGES = 4;
+  localparam int RELEASE_POINTS = 6;
+
+  // clk cycles low, and the least number of clk cycles from the release to DOWN
+  int release_points [RELEASE_POINTS][2] = '{'{6, 10}, '{4, 3}, '{12, 10}, '{4, 10}, '{12, 3}, '{8, 6}};
+
+  task automatic release_before_down(input int low_cycles, input int lead_cycles);
+    logic [31:0] status;
+    realtime down_time;
+    realtime rise_time;
+    int taken;
+    int cycles = 0;
+    int open_cycle = 0;
+
+    start_stream(CASE_RESTART_A, case_word_count[CASE_RESTART_A], 0);
+    power_up();
+    wait_taken(12, 8 * STEP_CYCLES, "restart_a before rst_n");
+
+    // the CTRL write ends its access phase at the second pclk edge from here, and the sequencer
+    // enters DOWN at the third
+    @(posedge pclk);
+    down_time = $realtime + 30.0;
+    fork
+      apb_write(ADDR_CTRL, 32'h0);
+      begin
+        #(30.0 - (low_cycles + lead_cycles + 1) * period_ns);
+        @(negedge clk);
+        rst_n = 1'b0;
+        repeat (low_cycles) @(negedge clk);
+        rst_n = 1'b1;
+        rise_time = $realtime;
+      end
+    join
+
+    // DOWN takes HALT_EDGES clk edges through the synchronizer and the controller to the core
+    fork
+      begin
+        read_status(status);
+        if (status[10:8] != 3'(SEQ_DOWN))
+          fail($sformatf("SEQ_STATE %0d after the power-down write, expected DOWN", status[10:8]));
+      end
+      begin
+        #(down_time - $realtime);
+        repeat (HALT_EDGES) @(posedge clk);
+        taken = stream_taken;
+        while (pwr_req && cycles < 3000) begin
+          @(negedge clk);
+          cycles++;
+          if (sym_ready && open_cycle == 0) open_cycle = HALT_EDGES + cycles;
+        end
+      end
+    join
+    $display("rst_reset: rst_n low for %0d clk cycles, released %0.1f cycles before DOWN",
+             low_cycles, (down_time - rise_time) / period_ns);
+    if (open_cycle > 0) fail($sformatf("sym_ready high %0d clk cycles after the sequencer entered DOWN", open_cycle));
+    if (stream_taken != taken) fail($sformatf("%0d symbol words taken in DOWN", stream_taken - taken));
+
+    wait_off(STATUS_AT_RESET);
+    apb_check(ADDR_CTRL, 32'h0);
   endtask
 
   task automatic run_preset_reset();
@@ -1633,7 +1708,25 @@ module bugloss_vd_tb;
     pwr_req_hold = test_mode;
   end
 
-  // power-on with both resets low and the clocks stopped
+  // power-on
+  // the resets fall at 0.5 ns rather than start low, since an asynchronous clear acts only on an
+  // edge, and a run can start every flop at all ones or at random values
+  initial begin
+    #0.5;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+  end
+
+  // the power controller clears the core clock enable at the first clk edge, and that edge still
+  // reaches the core in its start state, so the assertions are judged from the second edge on
+  initial begin
+    $assertoff;
+    @(posedge clk);
+    @(negedge clk);
+    $asserton;
+  end
+
+  // both resets low and the clocks stopped
   initial begin
     #1.0;
     if (test_mode) begin
@@ -1641,6 +1734,7 @@ module bugloss_vd_tb;
     end else if (pwr_req !== 1'b0 || sym_ready !== 1'b0 || dec_valid !== 1'b0) begin
       fail($sformatf("pwr_req %b sym_ready %b dec_valid %b before any clock edge", pwr_req, sym_ready, dec_valid));
     end
+    ports_judged = 1'b1;
   end
 
   initial begin
