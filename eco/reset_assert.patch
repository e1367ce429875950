--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=gaps +seed=3",
       "+test=regs+lost +seed=4",
       "+test=resets +seed=5",
-      "+test=resets +seed=12",
+      "+test=resets+reset_window +seed=12",
       "+test=banks +seed=6",
       "+test=banks +seed=13",
       "+test=lms +seed=7",
--- a/rtl/thp_reset_ctrl.sv
+++ b/rtl/thp_reset_ctrl.sv
@@ -1,7 +1,9 @@
 // Reset synchronizers of both domains and the gating of symbol reset assertion.
 // The symbol domain may only be reset once the control side has stopped
 // acknowledging, so sym_rst_n is masked until hold_confirm from the control
-// side arrives through two sym_clk stages. Release is never delayed.
+// side arrives through two sym_clk stages. The confirmation only delays an
+// assertion: once asserted, the symbol reset stays asserted until sym_rst_n
+// rises. Release is never delayed.
 module thp_reset_ctrl (
   input  logic sym_clk,
   input  logic ctl_clk,
@@ -14,6 +16,8 @@
 );
 
   logic hold_confirm_sync;
+  logic sym_reset_confirmed_n;
+  logic sym_reset_open;
   logic sym_reset_request_n;
 
   // control domain
@@ -40,7 +44,23 @@
 
   // symbol domain
   // The mask is ignored in scan mode, so the reset stays a primary input there.
-  assign sym_reset_request_n = sym_rst_n | (~hold_confirm_sync & ~scan_mode);
+  assign sym_reset_confirmed_n = sym_rst_n | (~hold_confirm_sync & ~scan_mode);
+
+  // sym_reset_open is cleared at once by a confirmed assertion and set again
+  // only at a sym_clk edge at which sym_rst_n is high. While it is clear the
+  // request follows sym_rst_n alone, so a confirmation that falls while
+  // sym_rst_n is still low cannot end the assertion. Its own reset is the
+  // confirmed request, not the request that it gates, so no loop runs through
+  // an asynchronous clear. In scan mode both requests are sym_rst_n itself.
+  always_ff @(posedge sym_clk or negedge sym_reset_confirmed_n) begin
+    if (!sym_reset_confirmed_n) begin
+      sym_reset_open <= 1'b0;
+    end else begin
+      sym_reset_open <= sym_reset_open | sym_rst_n;
+    end
+  end
+
+  assign sym_reset_request_n = sym_reset_confirmed_n & (sym_rst_n | sym_reset_open);
 
   thp_reset_sync u_sym_reset_sync (
     .clk(sym_clk),
--- a/tb/thp_codec_tb.sv
+++ b/tb/thp_codec_tb.sv
@@ -372,6 +372,23 @@
   logic [31:0] command_rdata;
   bit          command_acked;
 
+  // symbol reset held from its assertion while sym_rst_n is low
+  bit     hold_watch;
+  bit     hold_armed;
+  bit     hold_active_seen;
+  bit     hold_prompt;
+  bit     hold_failed;
+  bit     hold_stop;
+  bit     hold_writer_busy;
+  real    hold_fall_time;
+  longint hold_edge;
+  int     hold_high_edges;
+  bit     hold_guard [8];
+  string  hold_label;
+  int     hold_sequences;
+  int     hold_broken;
+  int     hold_arm_counts [3];
+
   // ---------------------------------------------------------------------------
   // numbers, random values and messages
 
@@ -1162,6 +1179,7 @@
     rx_count_now = rx_model.received_count();
     rx_lost_now = rx_model.lost_flag();
     rx_lost_known = rx_model.lost_flag_known();
+    hold_check();
     check_tx();
     check_rx();
     drive_inputs();
@@ -1963,6 +1981,103 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // symbol reset held while sym_rst_n is low
+
+  // A symbol reset may assert at once or up to the end of the assertion path, so the
+  // watch starts only once the outputs show it. Cleared outputs mark the assertion when they
+  // follow a symbol, because a precoded symbol is never (0, 0) with the taps at their reset
+  // value of 0.
+  function automatic bit outputs_clear();
+    return tx_sym_valid === 1'b0 && tx_sym_i === '0 && tx_sym_q === '0 && rx_pld_valid === 1'b0 && rx_pld_data === '0;
+  endfunction
+
+  function automatic void hold_violation(string what);
+    string where = (sym_rst_n === 1'b0) ? "with sym_rst_n low" : "before the second sym_clk edge with sym_rst_n high";
+    if (hold_failed) return;
+    hold_failed = 1;
+    hold_broken++;
+    note($sformatf("symbol reset broken: %s", hold_label));
+    fail($sformatf("%s: %s %s, %0.1f ns after sym_rst_n fell", hold_label, what, where, $realtime - hold_fall_time));
+  endfunction
+
+  // The domain stays in reset up to and including the second edge with sym_rst_n high.
+  always @(posedge sym_clk) begin
+    hold_edge++;
+    if (sym_rst_n !== 1'b1) hold_high_edges = 0;
+    else if (hold_high_edges < 3) hold_high_edges++;
+    hold_guard[tx_slot(hold_edge)] = hold_armed && hold_high_edges < 3;
+    if (hold_high_edges == 3) hold_armed = 0;
+  end
+
+  function automatic void hold_check();
+    if (!hold_watch) return;
+    if (tx_sym_valid === 1'b1 && hold_guard[tx_slot(hold_edge - TX_PIPE)])
+      hold_violation($sformatf("payload word taken %0d edges before this tx_sym_valid", TX_PIPE));
+    if (!hold_armed) begin
+      if (sym_rst_n !== 1'b0) return;
+      if (!outputs_clear()) begin
+        hold_active_seen = 1;
+        return;
+      end
+      if (hold_active_seen) hold_arm_counts[0]++;
+      else if (hold_prompt) hold_arm_counts[1]++;
+      else if ($realtime >= sym_deadline) hold_arm_counts[2]++;
+      else return;
+      hold_armed = 1;
+      return;
+    end
+    if (tx_sym_valid !== 1'b0) hold_violation("tx_sym_valid");
+    else if (tx_sym_i !== '0 || tx_sym_q !== '0) hold_violation($sformatf("tx_sym_i/q at (%0d, %0d)", tx_sym_i, tx_sym_q));
+    else if (rx_pld_valid !== 1'b0 || rx_pld_data !== '0) hold_violation("receive output");
+  endfunction
+
+  always @(negedge ctl_clk) begin
+    if (hold_watch && hold_armed && reg_ack !== 1'b0) hold_violation("reg_ack");
+  end
+
+  // With the outputs already clear at the fall, only a fall so soon after the last release that
+  // the symbol side must still see the old confirmation (four ctl_clk stages and one sym_clk
+  // stage at the least) is known to assert at once. Otherwise the watch starts at the latest
+  // assertion the bench allows.
+  task automatic watched_sym_reset(real width, string label);
+    hold_label = label;
+    hold_fall_time = $realtime;
+    hold_active_seen = !outputs_clear();
+    hold_prompt = !hold_active_seen && $realtime - sym_release_time < 3.0 * ctl_period + period;
+    if (hold_high_edges >= 3) hold_armed = 0;
+    hold_watch = 1;
+    pulse_sym_reset(width);
+  endtask
+
+  // CTRL writes of TX_EN back to back, so one is in flight whenever the reset asserts, until
+  // one completes after the last reset. A write acknowledged after the fall may still have been
+  // carried out before the assertion, and the reset then clears its effect.
+  task automatic keep_ctrl_pending();
+    hold_writer_busy = 1;
+    while (!hold_stop || e_time < hold_fall_time || ack_time < e_time) write_register(ADDR_CTRL, 32'd1);
+    hold_writer_busy = 0;
+  endtask
+
+  // the pending write completes and symbols flow again
+  task automatic hold_recover();
+    longint sent;
+    int guard = 0;
+    wait_symbol_domain();
+    while (hold_writer_busy) begin
+      @(posedge ctl_clk);
+      guard++;
+      if (guard > 1000) abort_run($sformatf("%s: CTRL write never completed", hold_label));
+    end
+    hold_watch = 0;
+    hold_armed = 0;
+    sent = tx_out_count;
+    sym_wait(TX_PIPE + 4);
+    if (tx_out_count == sent) fail($sformatf("%s: no symbols after the CTRL write completed", hold_label));
+    expect_register(ADDR_CTRL, 32'd1);
+    hold_sequences++;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // traffic control, changed only at sym_clk rising edges
 
   task automatic sym_wait(int cycles);
@@ -3177,6 +3292,68 @@
     expect_register(ADDR_ID, ID_EXPECTED);
   endtask
 
+  // Symbol resets that fall while the symbol side may still see the old confirmation: after a
+  // control reset, and after a short release between two symbol resets. The time between the
+  // two is swept over 0 to 200 ns in steps that also move it against both clocks, with payload
+  // at every edge and a TX_EN write pending at each fall.
+  task automatic control_then_symbol_reset(real high);
+    real fall;
+    write_register(ADDR_CTRL, 32'd0);
+    ctl_cycle();
+    hold_failed = 0;
+    hold_stop = 0;
+    pulse_ctl_reset(CTL_RESET_LOW);
+    fall = clear_of_sym_edges($realtime + high);
+    fork
+      keep_ctrl_pending();
+    join_none
+    #(fall - $realtime);
+    hold_stop = 1;
+    watched_sym_reset(SYM_RESET_LOW, $sformatf("symbol reset %0.2f ns after a control reset", high));
+    hold_recover();
+  endtask
+
+  task automatic two_symbol_resets(real high);
+    real fall;
+    hold_failed = 0;
+    hold_stop = 0;
+    fork
+      begin
+        ctl_cycle();
+        ctl_cycle();
+        keep_ctrl_pending();
+      end
+    join_none
+    watched_sym_reset(SYM_RESET_LOW, $sformatf("first symbol reset before a release of %0.2f ns", high));
+    fall = clear_of_sym_edges($realtime + high);
+    #(fall - $realtime);
+    hold_stop = 1;
+    watched_sym_reset(2.0 * SYM_RESET_LOW, $sformatf("symbol reset %0.2f ns after the last one", high));
+    hold_recover();
+  endtask
+
+  task automatic test_reset_window();
+    real step = 0.77;
+    int points = int'($floor(200.0 / step)) + 1;
+    set_tx(PATTERN_FULL, -1);
+    write_register(ADDR_CTRL, 32'd1);
+    sym_wait(TX_PIPE + 4);
+
+    for (int i = 0; i < points; i++) control_then_symbol_reset(real'(i) * step);
+    note($sformatf("symbol resets after a control reset: %0d, %0d broken", hold_sequences, hold_broken));
+
+    hold_sequences = 0;
+    hold_broken = 0;
+    for (int i = 0; i < points; i++) two_symbol_resets(real'(i) * step);
+    note($sformatf("symbol resets after a short release: %0d, %0d broken", hold_sequences, hold_broken));
+    note($sformatf("watch started on cleared outputs %0d times, at the fall %0d times, at the deadline %0d times",
+                   hold_arm_counts[0], hold_arm_counts[1], hold_arm_counts[2]));
+
+    set_tx(PATTERN_OFF, 0);
+    wait_tx_done();
+    expect_register(ADDR_TX_COUNT, 32'(x_count));
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -3190,6 +3367,7 @@
       "scan": test_scan();
       "counts": test_counts();
       "lost": test_lost();
+      "reset_window": test_reset_window();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -3382,6 +3560,21 @@
     command_done = 0;
     command_rdata = '0;
     command_acked = 0;
+    hold_watch = 0;
+    hold_armed = 0;
+    hold_active_seen = 0;
+    hold_prompt = 0;
+    hold_failed = 0;
+    hold_stop = 0;
+    hold_writer_busy = 0;
+    hold_fall_time = 0.0;
+    hold_edge = 0;
+    hold_high_edges = 0;
+    for (int s = 0; s < 8; s++) hold_guard[s] = 0;
+    hold_label = "";
+    hold_sequences = 0;
+    hold_broken = 0;
+    for (int k = 0; k < 3; k++) hold_arm_counts[k] = 0;
 
     // ports
     sym_clk = 1'b0;
