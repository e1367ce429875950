diff --git a/design.json b/design.json
index adb57b5..b25cec4 100644
--- a/design.json
+++ b/design.json
@@ -61,7 +61,7 @@
       "+test=workload",
       "+test=modes +seed=2",
       "+test=gaps +seed=3",
-      "+test=regs +seed=4",
+      "+test=regs+lost +seed=4",
       "+test=resets +seed=5",
       "+test=resets +seed=12",
       "+test=banks +seed=6",
diff --git a/rtl/thp_codec.sv b/rtl/thp_codec.sv
index 44e61ca..6a08d46 100644
--- a/rtl/thp_codec.sv
+++ b/rtl/thp_codec.sv
@@ -83,6 +83,7 @@ module thp_codec
 
   // receive front end and metrics
   logic                           rx_in_valid;
+  logic                           rx_lost_in;
   logic                           class_valid;
   logic [3:0][SYMBOL_WIDTH-1:0]   class_error_i;
   logic [3:0][SYMBOL_WIDTH-1:0]   class_error_q;
@@ -181,6 +182,7 @@ module thp_codec
     .tx_pipe_active(tx_pipe_active),
     .map_valid(map_valid),
     .rx_in_valid(rx_in_valid),
+    .rx_lost_in(rx_lost_in),
     .bank_a_tap_real(bank_a_tap_real),
     .bank_a_tap_imag(bank_a_tap_imag),
     .bank_b_tap_real(bank_b_tap_real),
@@ -277,6 +279,7 @@ module thp_codec
     .rx_enable(rx_enable),
     .mode(mode),
     .rx_in_valid(rx_in_valid),
+    .rx_lost_in(rx_lost_in),
     .class_valid(class_valid),
     .class_error_i(class_error_i),
     .class_error_q(class_error_q),
diff --git a/rtl/thp_pkg.sv b/rtl/thp_pkg.sv
index 11f0d57..8463d6b 100644
--- a/rtl/thp_pkg.sv
+++ b/rtl/thp_pkg.sv
@@ -41,7 +41,7 @@ package thp_pkg;
   localparam logic [7:0] ADDR_TAP_B = 8'h20;
   localparam logic [7:0] ADDR_LMS_EST = 8'h30;
 
-  localparam logic [7:0] VERSION = 8'h03;
+  localparam logic [7:0] VERSION = 8'h04;
 
   /* verilator lint_on UNUSEDPARAM */
 
diff --git a/rtl/thp_reg_file.sv b/rtl/thp_reg_file.sv
index 02c2519..2165e81 100644
--- a/rtl/thp_reg_file.sv
+++ b/rtl/thp_reg_file.sv
@@ -38,6 +38,7 @@ module thp_reg_file
   input  logic                                   tx_pipe_active,
   input  logic                                   map_valid,
   input  logic                                   rx_in_valid,
+  input  logic                                   rx_lost_in,
   input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]    bank_a_tap_real,
   input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]    bank_a_tap_imag,
   input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]    bank_b_tap_real,
@@ -73,6 +74,7 @@ module thp_reg_file
   logic                        bank_b_busy;
   logic                        mode_refused;
   logic                        tap_refused;
+  logic                        rx_lost;
   logic [IDLE_COUNT_WIDTH-1:0] rx_idle_count;
   logic [31:0]                 tx_count;
   logic [31:0]                 switch_count;
@@ -251,6 +253,17 @@ module thp_reg_file
     end
   end
 
+  // A loss in the cycle of a clearing write wins.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rx_lost <= 1'b0;
+    end else if (rx_lost_in) begin
+      rx_lost <= 1'b1;
+    end else if (status_write & held_write_data[4]) begin
+      rx_lost <= 1'b0;
+    end
+  end
+
   // transmit counters
   // Both count registers are clock-gated, which also keeps symbol_sent down to
   // a few loads.
@@ -308,7 +321,7 @@ module thp_reg_file
   );
 
   // read multiplexer
-  assign status_word = {22'd0, tap_refused, mode_refused, 4'd0, bank_b_busy, bank_a_busy, rx_active, tx_active};
+  assign status_word = {22'd0, tap_refused, mode_refused, 3'd0, rx_lost, bank_b_busy, bank_a_busy, rx_active, tx_active};
   assign lms_read_index = held_address[2:0];
 
   always_comb begin
diff --git a/rtl/thp_rx_front.sv b/rtl/thp_rx_front.sv
index 2347bcf..fe7678f 100644
--- a/rtl/thp_rx_front.sv
+++ b/rtl/thp_rx_front.sv
@@ -1,6 +1,7 @@
 // Receive input register and the wrapped error of every level class.
 // A symbol counts as valid when rx_sym_valid and rx_enable are both high at the
-// input register. One cycle later each rail carries, for each class of level
+// input register, and as lost when rx_enable is low, which the loss register
+// passes to the register file. One cycle later each rail carries, for each class of level
 // index modulo 4, the error to the nearest point of the class and the upper two
 // bits of that point's level index. The full 12-bit symbol travels alongside
 // because the extended decision needs bits 11..10.
@@ -15,6 +16,7 @@ module thp_rx_front
   input  logic                         rx_enable,
   input  logic [1:0]                   mode,
   output logic                         rx_in_valid,
+  output logic                         rx_lost_in,
   output logic                         class_valid,
   output logic [3:0][SYMBOL_WIDTH-1:0] class_error_i,
   output logic [3:0][SYMBOL_WIDTH-1:0] class_error_q,
@@ -31,10 +33,12 @@ module thp_rx_front
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rx_in_valid <= 1'b0;
+      rx_lost_in <= 1'b0;
       in_symbol_i <= '0;
       in_symbol_q <= '0;
     end else begin
       rx_in_valid <= rx_sym_valid & rx_enable;
+      rx_lost_in <= rx_sym_valid & ~rx_enable;
       in_symbol_i <= rx_sym_i;
       in_symbol_q <= rx_sym_q;
     end
diff --git a/tb/thp_codec_tb.sv b/tb/thp_codec_tb.sv
index 29b94c4..97954ff 100644
--- a/tb/thp_codec_tb.sv
+++ b/tb/thp_codec_tb.sv
@@ -13,7 +13,7 @@ module thp_codec_tb;
   localparam real CTL_DRIVE = 5.0;
   localparam real SYM_RESET_LOW = 200.0;
   localparam real CTL_RESET_LOW = 80.0;
-  localparam logic [31:0] ID_EXPECTED = {16'h5448, 8'h03, 8'(TAP_COUNT)};
+  localparam logic [31:0] ID_EXPECTED = {16'h5448, 8'h04, 8'(TAP_COUNT)};
 
   // traffic patterns
   localparam int PATTERN_OFF = 0;
@@ -46,6 +46,7 @@ module thp_codec_tb;
   localparam int RX_MODE = 1;
   localparam int RX_LMS = 2;
   localparam int RX_CLEAR = 3;
+  localparam int RX_LOST_CLEAR = 4;
 
   // banks of X and X1 as the bench knows them, besides 0 (A) and 1 (B)
   localparam int X_BANK_RESET = 2;
@@ -233,12 +234,26 @@ module thp_codec_tb;
   longint      deferred_count_first[$];
   longint      deferred_count_last[$];
 
+  // RX_LOST as the model gives it after the last edge
+  bit rx_lost_now;
+  bit rx_lost_known;
+  bit rx_lost_sure;
+
+  // an RX_EN change at an access edge the bench knows, and symbols planned at given edges
+  longint rx_switch_edge;
+  bit     rx_switch_old;
+  bit     rx_switch_new;
+  longint rx_planned[$];
+  int     rx_reset_offsets[$];
+  bit     rx_reset_flood;
+
   // receive expectations
   bit     rx_expect_valid;
   int     rx_expect_data;
   int     rx_payloads[$];
   longint rx_input_edges[$];
   longint last_rx_in_edge;
+  bit     rx_queue_on;
   bit     payload_compare;
   int     payload_mismatches;
 
@@ -307,6 +322,17 @@ module thp_codec_tb;
   bit          transfer_outcomes [3];
   longint      transfer_start_count;
   longint      transfer_start_edge;
+  longint      transfer_first_access;
+  longint      transfer_exact_access;
+  bit          transfer_timed;
+  bit          timed_next;
+  int          timed_offsets[$];
+  longint      timed_predicted;
+  bit          transfer_from_idle;
+  longint      last_ack_ctl_edge;
+  int          access_mark;
+  longint      access_delay;
+  logic [31:0] transfer_sample_known[$];
   int          request_serial;
   int          acknowledged_serial;
   longint      request_edge;
@@ -505,6 +531,11 @@ module thp_codec_tb;
     return sym_edge;
   endfunction
 
+  // the same count at a later instant, with sym_clk running freely until then
+  function automatic longint sym_edges_at(real when);
+    return sym_edge + longint'($floor((when - sym_rise_time + 0.0001) / period));
+  endfunction
+
   // ---------------------------------------------------------------------------
   // transmit model with a replayable log
 
@@ -645,7 +676,8 @@ module thp_codec_tb;
       RX_MODE: model.set_mode(event_item.value);
       RX_LMS: model.set_lms(event_item.value[0], event_item.shift);
       RX_CLEAR: model.lms_clear();
-      default: model.step(valid, event_item.yi, event_item.yq, enable, out_valid, out_data);
+      RX_LOST_CLEAR: if (!model.clear_lost(event_item.value, event_item.shift)) bench_fail("clearing write beyond the receive model");
+      default: model.step(valid, event_item.yi, event_item.yq, enable, out_valid, out_data, event_item.valid);
     endcase
   endfunction
 
@@ -804,7 +836,10 @@ module thp_codec_tb;
     rx_input_edges.delete();
     rx_queue_from = sym_edge + RX_PIPE + 1;
     rx_defer = 0;
+    rx_lost_sure = 0;
     deferred_count_clear();
+    rx_lost_now = rx_model.lost_flag();
+    rx_lost_known = rx_model.lost_flag_known();
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -911,6 +946,14 @@ module thp_codec_tb;
       if (state == 1) value[2 + bank] = 1'b1;
       if (state == 2) known[2 + bank] = 1'b0;
     end
+    // While an RX_EN change in traffic is deferred the model steps with the old enable, so
+    // only a flag that was set before the CTRL write is known.
+    value[4] = rx_lost_now;
+    if (!rx_lost_known) known[4] = 1'b0;
+    if (rx_defer) begin
+      value[4] = 1'b1;
+      if (!rx_lost_sure) known[4] = 1'b0;
+    end
     value[8] = shadow_mode_refused;
     value[9] = shadow_tap_refused;
   endfunction
@@ -1033,7 +1076,16 @@ module thp_codec_tb;
       end
       if (transfer_data[1]) rx_enable_state = 2;
     end
-    if (transfer_active) transfer_restart();
+    // A request pending at the reset is carried out again. If the port raised its request
+    // level before E, the access cycle ends at E + 2.
+    if (transfer_active) begin
+      transfer_first_access = sym_edge + 2;
+      if (transfer_from_idle && transfer_ctl_marks.size() > 1 && transfer_ctl_marks[1] < sym_edge)
+        transfer_exact_access = sym_edge + 2;
+      transfer_restart();
+    end
+    rx_lost_now = 0;
+    rx_lost_known = 1;
   endfunction
 
   function automatic void on_sym_edge();
@@ -1071,7 +1123,12 @@ module thp_codec_tb;
     if (models_running) begin
       rx_event_t event_item;
       bit enable = rx_window ? 1'(rx_enable_old) : (rx_enable_state == 1);
-      if (rx_drive_valid && rx_enable_state == 2 && !rx_window) bench_fail("receive traffic while the receive enable changes");
+      if (transfer_timed && rx_switch_edge < 0 && transfer_ctl_marks.size() > access_mark)
+        rx_switch_edge = transfer_ctl_marks[access_mark] + access_delay;
+      if (transfer_timed && rx_enable_state == 2)
+        enable = (rx_switch_edge < 0 || sym_edge <= rx_switch_edge) ? rx_switch_old : rx_switch_new;
+      else if (rx_drive_valid && rx_enable_state == 2 && !rx_window)
+        bench_fail("receive traffic while the receive enable changes");
       taken = rx_drive_valid && enable;
       event_item.op = RX_STEP;
       event_item.edge_index = sym_edge;
@@ -1087,7 +1144,7 @@ module thp_codec_tb;
       rx_expect_valid = out_valid;
       rx_expect_data = out_data;
       if (taken || (rx_window && rx_drive_valid && rx_enable_new == 1)) last_rx_in_edge = sym_edge;
-      if (taken && !rx_defer) begin
+      if (taken && !rx_defer && rx_queue_on) begin
         if (!sym_episode) begin
           rx_payloads.push_back(rx_drive_payload);
           rx_input_edges.push_back(sym_edge);
@@ -1103,6 +1160,8 @@ module thp_codec_tb;
 
   always @(negedge sym_clk) begin
     rx_count_now = rx_model.received_count();
+    rx_lost_now = rx_model.lost_flag();
+    rx_lost_known = rx_model.lost_flag_known();
     check_tx();
     check_rx();
     drive_inputs();
@@ -1258,7 +1317,7 @@ module thp_codec_tb;
       fail($sformatf("receive output valid %0d data 0x%02x, model valid %0d data 0x%02x",
                      rx_pld_valid, data, rx_expect_valid, rx_expect_data));
     end
-    if (rx_pld_valid && sym_edge >= rx_queue_from) rx_output(data);
+    if (rx_pld_valid && sym_edge >= rx_queue_from && rx_queue_on) rx_output(data);
     else if (rx_pld_valid) rx_out_count++;
   endfunction
 
@@ -1330,6 +1389,21 @@ module thp_codec_tb;
       end
       valid = 1;
     end
+
+    // planned single symbols, and a flood of them while the symbol domain is in reset
+    begin
+      longint next_edge = sym_edge + 1;
+      bit next_is_e = sym_episode && sym_rst_n === 1'b1 && sym_high_edges == 2 && scan_mode !== 1'b1;
+      if (next_is_e) begin
+        foreach (rx_reset_offsets[i]) rx_planned.push_back(next_edge + longint'(rx_reset_offsets[i]));
+        rx_reset_offsets.delete();
+      end
+      for (int i = rx_planned.size() - 1; i >= 0; i--) begin
+        if (rx_planned[i] == next_edge) valid = 1;
+        if (rx_planned[i] <= next_edge) rx_planned.delete(i);
+      end
+      if (rx_reset_flood && sym_episode && !next_is_e) valid = 1;
+    end
     rx_sym_valid = valid;
     rx_sym_i = 12'(yi);
     rx_sym_q = 12'(yq);
@@ -1397,6 +1471,7 @@ module thp_codec_tb;
     for (int i = 0; i < 3; i++) transfer_outcomes[i] = 0;
     transfer_sample_edges.delete();
     transfer_sample_values.delete();
+    transfer_sample_known.delete();
     transfer_model_lowest = 64'h7fff_ffff_ffff_ffff;
     transfer_model_highest = -1;
   endfunction
@@ -1427,6 +1502,12 @@ module thp_codec_tb;
             transfer_sample_values.push_back(value);
           end
         end
+      end else if (transfer_address == ADDR_STATUS) begin
+        if (at_edge) begin
+          transfer_sample_edges.push_back(sym_edge);
+          transfer_sample_values.push_back(value);
+          transfer_sample_known.push_back(known);
+        end
       end else if (is_count_address(transfer_address)) begin
         if (known != '1) begin
           transfer_range_known = 0;
@@ -1457,7 +1538,26 @@ module thp_codec_tb;
     transfer_start_edge = sym_edge;
     transfer_ctl_marks.delete();
     transfer_access_edge = -1;
+    transfer_first_access = sym_edge + 1;
+    transfer_exact_access = -1;
+    transfer_from_idle = ctl_edges - last_ack_ctl_edge >= 8;
     transfer_restart();
+
+    // A timed request from an idle port: its access edge follows from the ctl_clk edges,
+    // so the symbols it is checked against can be planned now.
+    transfer_timed = timed_next;
+    timed_next = 0;
+    rx_switch_edge = -1;
+    if (transfer_timed) begin
+      if (access_mark < 0) bench_fail("timed transfer before the access edge is known");
+      if (!transfer_from_idle) bench_fail("timed transfer from a busy port");
+      timed_predicted = sym_edges_at(ctl_edge_time + ctl_period * real'(access_mark + 1)) + access_delay;
+      foreach (timed_offsets[i]) rx_planned.push_back(timed_predicted + longint'(timed_offsets[i]));
+      timed_offsets.delete();
+      rx_switch_old = shadow_ctrl[1];
+      rx_switch_new = wdata[1];
+    end
+
     if (write && addr == ADDR_CTRL) begin
       if (wdata[0] != shadow_ctrl[0]) begin
         tx_enable_before = int'(shadow_ctrl[0]);
@@ -1465,16 +1565,19 @@ module thp_codec_tb;
         tx_enable_dropped = 0;
         tx_enable_taken = 0;
       end
-      if ((wdata[1] != shadow_ctrl[1] && !rx_defer) || wdata[2] != shadow_ctrl[2]) rx_quiet_check("receive or LMS enable change");
+      if ((wdata[1] != shadow_ctrl[1] && !rx_defer && !transfer_timed) || wdata[2] != shadow_ctrl[2])
+        rx_quiet_check("receive or LMS enable change");
       if (wdata[1] != shadow_ctrl[1]) rx_enable_state = 2;
       if (wdata[1] != shadow_ctrl[1] && rx_defer) begin
         rx_window = 1;
+        rx_lost_sure = rx_lost_now && rx_lost_known;
         rx_enable_old = int'(shadow_ctrl[1]);
         rx_enable_new = int'(wdata[1]);
         rx_window_first = sym_edge;
       end
     end
     if (write && addr == ADDR_LMS_CTRL) rx_quiet_check("LMS_CTRL write");
+    if (write && addr == ADDR_STATUS && wdata[4] && rx_defer) bench_fail("RX_LOST cleared while an RX_EN change is deferred");
     if (write && addr == ADDR_BANK && wdata[0] != shadow_bank[0] && !tx_defer && (tx_traffic_on() || tx_active_state() != 0))
       bench_fail("APPLY in traffic without deferred checking");
     transfer_sample();
@@ -1509,6 +1612,20 @@ module thp_codec_tb;
     end
   endfunction
 
+  // RX_LOST in a STATUS read whose access cycle ends at a known edge. The other bits keep the
+  // check over the whole transfer, since the bench places their changes only to within an edge.
+  function automatic void check_lost_at(logic [31:0] rdata, longint edge_index);
+    foreach (transfer_sample_edges[i]) begin
+      if (transfer_sample_edges[i] != edge_index) continue;
+      if (!transfer_sample_known[i][4]) bench_fail("RX_LOST unknown at the access edge of a timed read");
+      else if (rdata[4] !== transfer_sample_values[i][4])
+        fail($sformatf("STATUS read with its access cycle ending at edge E + %0d returned 0x%08x, RX_LOST %0d in the model",
+                       edge_index - e_edge, rdata, transfer_sample_values[i][4]));
+      return;
+    end
+    bench_fail($sformatf("no STATUS sample at access edge E + %0d", edge_index - e_edge));
+  endfunction
+
   function automatic void check_read(logic [31:0] rdata);
     logic [31:0] mask;
     int bank;
@@ -1533,6 +1650,7 @@ module thp_codec_tb;
       learn_tap(bank, index, rdata);
       return;
     end
+    if (transfer_address == ADDR_STATUS && transfer_exact_access >= 0) check_lost_at(rdata, transfer_exact_access);
     mask = transfer_known & ~(transfer_ones & transfer_zeros);
     if ((rdata & mask) != (transfer_ones & mask))
       fail($sformatf("read of 0x%02x returned 0x%08x, expected 0x%08x (checked bits 0x%08x)",
@@ -1585,6 +1703,13 @@ module thp_codec_tb;
         shadow_bank = 32'(target);
       end
       ADDR_STATUS: begin
+        if (data[4]) begin
+          longint first = (transfer_exact_access >= 0) ? transfer_exact_access : transfer_first_access;
+          longint last = (transfer_exact_access >= 0) ? transfer_exact_access : sym_edge;
+          rx_config(RX_LOST_CLEAR, int'(first - e_edge), int'(last - e_edge));
+          rx_lost_now = rx_model.lost_flag();
+          rx_lost_known = rx_model.lost_flag_known();
+        end
         if (data[8]) shadow_mode_refused = 0;
         if (data[9]) shadow_tap_refused = 0;
       end
@@ -1598,8 +1723,16 @@ module thp_codec_tb;
   endfunction
 
   function automatic void transfer_close(logic [31:0] rdata);
+    bit timed = transfer_timed;
     transfer_sample();
     transfer_active = 0;
+    if (timed) begin
+      longint access = transfer_ctl_marks.size() > access_mark ? transfer_ctl_marks[access_mark] + access_delay : -1;
+      if (access != timed_predicted)
+        bench_fail($sformatf("timed transfer reached edge %0d, %0d was planned", access, timed_predicted));
+      transfer_exact_access = access;
+      transfer_timed = 0;
+    end
     if (rx_window) begin
       rx_window = 0;
       rx_window_last = sym_edge;
@@ -1609,7 +1742,7 @@ module thp_codec_tb;
       return;
     end
     if (rdata != '0) fail($sformatf("reg_rdata 0x%08x after a write", rdata));
-    if ((transfer_address == ADDR_LMS_CTRL || (transfer_address == ADDR_CTRL && (transfer_data[2] != shadow_ctrl[2] || (transfer_data[1] != shadow_ctrl[1] && !rx_defer))))
+    if ((transfer_address == ADDR_LMS_CTRL || (transfer_address == ADDR_CTRL && (transfer_data[2] != shadow_ctrl[2] || (transfer_data[1] != shadow_ctrl[1] && !rx_defer && !timed))))
         && last_rx_in_edge >= transfer_start_edge)
       bench_fail("receive symbols taken while the LMS or receive setting changed");
     if (transfer_outcomes[2] || (transfer_outcomes[0] && transfer_outcomes[1]))
@@ -1621,6 +1754,7 @@ module thp_codec_tb;
     int bank;
     int index;
     transfer_active = 0;
+    transfer_timed = 0;
     acknowledged_serial = request_serial;
     if (!transfer_write) return;
     if (is_tap_address(transfer_address, bank, index)) begin
@@ -1682,6 +1816,7 @@ module thp_codec_tb;
         rdata = reg_rdata;
         acked = 1;
         ack_time = $realtime;
+        last_ack_ctl_edge = ctl_edges;
         last_transfer_cycles = int'(ctl_edges - request_edge);
         transfers_acked++;
         if (e_time > present_time) acks_across_reset++;
@@ -1990,6 +2125,11 @@ module thp_codec_tb;
       read_register(ADDR_RX_COUNT, last_read);
       sym_wait(RX_PIPE + 3 * BLOCK_LENGTH);
       rx_resolve();
+
+      // RX_LOST in traffic: set by the symbols lost while RX_EN was 0, and cleared only if RX_EN is 1
+      read_register(ADDR_STATUS, last_read);
+      write_register(ADDR_STATUS, 32'h0000_0010);
+      read_register(ADDR_STATUS, last_read);
     end
   endtask
 
@@ -2814,6 +2954,246 @@ module thp_codec_tb;
     expect_register(ADDR_RX_COUNT, count + 32'd500);
   endtask
 
+  // The access edge of a request from an idle port, learnt from TX_COUNT reads while the count
+  // steps at every edge: one at each eighth of the sym_clk period, and one with each of the first
+  // three ctl_clk edges of the transfer starting a period of the rarer count (see wait_ctl_rare).
+  // It is kept as an offset from the one ctl_clk edge of the transfer that gives every read the
+  // same offset.
+  task automatic learn_access_edge();
+    logic [31:0] data;
+    longint low [4];
+    longint high [4];
+    for (int m = 0; m < 4; m++) begin
+      low[m] = 64'h7fff_ffff_ffff_ffff;
+      high[m] = -64'h7fff_ffff_ffff_ffff;
+    end
+    write_register(ADDR_CTRL, shadow_ctrl | 32'd1);
+    set_tx(PATTERN_FULL, -1);
+    sym_wait(10);
+    for (int i = 0; i < 11; i++) begin
+      repeat (6) ctl_cycle();
+      if (i < 8) wait_ctl_phase(i, 8);
+      else wait_ctl_rare(i - 7);
+      read_register(ADDR_TX_COUNT, data);
+      if (transfer_access_edge < 0 || transfer_ctl_marks.size() < 4) begin
+        bench_fail("TX_COUNT read with no single access edge");
+        continue;
+      end
+      // TX_COUNT steps one edge after the X that the bench counts
+      for (int m = 0; m < 4; m++) begin
+        longint offset = transfer_access_edge + 1 - transfer_ctl_marks[m];
+        if (offset < low[m]) low[m] = offset;
+        if (offset > high[m]) high[m] = offset;
+      end
+    end
+    set_tx(PATTERN_OFF, 0);
+    wait_tx_done();
+    write_register(ADDR_CTRL, shadow_ctrl & ~32'd1);
+
+    access_mark = -1;
+    for (int m = 0; m < 4 && access_mark < 0; m++) begin
+      if (low[m] == high[m]) begin
+        access_mark = m;
+        access_delay = low[m];
+      end
+    end
+    if (access_mark < 0) bench_fail("no ctl_clk edge gives reads a fixed access edge");
+    else note($sformatf("access cycle of an idle request ends %0d sym_clk edges after its ctl_clk edge %0d",
+                        access_delay, access_mark + 1));
+  endtask
+
+  // One transfer from an idle port at a random part of the sym_clk period, with single symbols
+  // planned at the given offsets from its access edge
+  task automatic timed_transfer(bit write, logic [7:0] addr, logic [31:0] wdata, int offsets[$],
+                                output logic [31:0] rdata);
+    bit acked;
+    repeat (8) ctl_cycle();
+    wait_ctl_phase(random_range(0, 7), 8);
+    timed_offsets = offsets;
+    timed_next = 1;
+    transfer(write, addr, wdata, rdata, acked);
+    if (!acked) bench_fail("timed transfer interrupted");
+  endtask
+
+  // one symbol offered while RX_EN is 0
+  task automatic lose_one();
+    rx_planned.push_back(sym_edge + 2);
+    sym_wait(4);
+  endtask
+
+  // an edge named from another one, such as w - 1
+  function automatic string relative(string base, int offset);
+    if (offset == 0) return base;
+    return $sformatf("%s %s %0d", base, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+  endfunction
+
+  task automatic expect_lost(bit expected, string what);
+    logic [31:0] data;
+    read_register(ADDR_STATUS, data);
+    if (data[4] !== expected) fail($sformatf("RX_LOST %0d %s, expected %0d", data[4], what, expected));
+  endtask
+
+  task automatic test_lost();
+    logic [31:0] data;
+    logic [31:0] count;
+    bit acked;
+    int acked_before;
+    int none[$];
+    int seen_set = 0;
+    int seen_clear = 0;
+
+    // Single symbols taken just after RX_EN rises may lie in a block that is not output, so
+    // outputs are held to the model alone until the normal traffic at the end.
+    payload_compare = 0;
+    rx_queue_on = 0;
+
+    // reset values, and symbols before RX_EN is first set are lost and not counted
+    expect_register(ADDR_ID, ID_EXPECTED);
+    expect_register(ADDR_STATUS, 32'h0000_0004);
+    lose_one();
+    expect_register(ADDR_STATUS, 32'h0000_0014);
+    expect_register(ADDR_RX_COUNT, 32'd0);
+
+    // W1C: only bit 4 clears it, and the other flags stay
+    write_register(ADDR_MODE, 32'd3);
+    write_register(ADDR_STATUS, 32'hffff_ffef);
+    expect_register(ADDR_STATUS, 32'h0000_0014);
+    write_register(ADDR_MODE, 32'd3);
+    write_register(ADDR_STATUS, 32'h0000_0010);
+    expect_register(ADDR_STATUS, 32'h0000_0104);
+    lose_one();
+    write_register(ADDR_STATUS, 32'hffff_ffff);
+    expect_register(ADDR_STATUS, 32'h0000_0004);
+
+    learn_access_edge();
+
+    // a loss at edge t shows in a read whose access cycle ends at t + 2, not at t + 1
+    for (int back = -1; back <= 4; back++) begin
+      timed_transfer(1'b0, ADDR_STATUS, '0, '{-back}, data);
+      if (data[4] !== (back >= 2))
+        fail($sformatf("RX_LOST %0d in a read ending at %s for a loss at t", data[4], relative("t", back)));
+      write_register(ADDR_STATUS, 32'h0000_0010);
+    end
+
+    // a clearing write against a loss at w - 2 to w + 1: a loss at w - 1 wins, one at w sets it again
+    for (int back = -1; back <= 3; back++) begin
+      lose_one();
+      timed_transfer(1'b1, ADDR_STATUS, 32'h0000_0010, '{-back}, data);
+      sym_wait(4);
+      expect_lost(back <= 1, $sformatf("after a clearing write ending at w and a loss at %s", relative("w", -back)));
+    end
+    write_register(ADDR_STATUS, 32'h0000_0010);
+
+    // RX_EN written with one symbol at w - 1 to w + 2: counted or lost, exactly one, by the old
+    // value up to w and by the new one after it
+    for (int i = 0; i < 8; i++) begin
+      int offset = i / 2 - 1;
+      bit enable = (i % 2 == 0);
+      bit taken = (offset <= 0) ? !enable : enable;
+      read_register(ADDR_RX_COUNT, count);
+      timed_transfer(1'b1, ADDR_CTRL, {30'b0, enable, 1'b0}, '{offset}, data);
+      sym_wait(4);
+      expect_register(ADDR_RX_COUNT, count + 32'(taken));
+      expect_lost(!taken, $sformatf("for a symbol at %s of an RX_EN change to %0d at w", relative("w", offset), enable));
+      write_register(ADDR_STATUS, 32'h0000_0010);
+    end
+
+    // in traffic: RX_EN toggled, and timed clears and reads against random losses
+    far_setup(0, 80);
+    set_rx(SOURCE_FAR_END, PATTERN_RANDOM, -1, 40);
+    for (int i = 0; i < 10; i++) begin
+      timed_transfer(1'b1, ADDR_CTRL, {30'b0, ~shadow_ctrl[1], 1'b0}, none, data);
+      timed_transfer(1'b0, ADDR_STATUS, '0, none, data);
+      read_register(ADDR_RX_COUNT, data);
+      timed_transfer(1'b1, ADDR_STATUS, 32'h0000_0010, none, data);
+      timed_transfer(1'b0, ADDR_STATUS, '0, none, data);
+    end
+    set_rx(SOURCE_FAR_END, PATTERN_RANDOM, -1, 1);
+    if (shadow_ctrl[1]) timed_transfer(1'b1, ADDR_CTRL, 32'd0, none, data);
+    for (int i = 0; i < 12; i++) begin
+      timed_transfer(1'b1, ADDR_STATUS, 32'h0000_0010, none, data);
+      timed_transfer(1'b0, ADDR_STATUS, '0, none, data);
+      if (data[4]) seen_set++;
+      else seen_clear++;
+    end
+    set_rx(SOURCE_FAR_END, PATTERN_OFF, 0);
+    note($sformatf("timed STATUS reads after a clear in sparse traffic: %0d with RX_LOST set, %0d clear", seen_set, seen_clear));
+    if (seen_set == 0 || seen_clear == 0) bench_fail("sparse traffic gave timed reads of one RX_LOST value only");
+    sym_wait(RX_PIPE + 10);
+
+    // the control reset leaves the flag, and losses during it set the flag
+    lose_one();
+    pulse_ctl_reset(CTL_RESET_LOW);
+    expect_lost(1'b1, "after a control reset");
+    write_register(ADDR_STATUS, 32'h0000_0010);
+    fork
+      pulse_ctl_reset(CTL_RESET_LOW);
+      begin
+        sym_wait(3);
+        lose_one();
+      end
+    join
+    expect_lost(1'b1, "after losses during a control reset");
+
+    // The symbol reset clears it. Symbols offered during the reset are neither counted nor lost.
+    rx_reset_flood = 1;
+    pulse_sym_reset(SYM_RESET_LOW);
+    wait_symbol_domain();
+    rx_reset_flood = 0;
+    sym_wait(4);
+    expect_register(ADDR_STATUS, 32'h0000_0004);
+    expect_register(ADDR_RX_COUNT, 32'd0);
+
+    // A clearing write pending across the symbol reset is carried out again at E + 2. It clears
+    // a loss at E, not one at E + 1 or later.
+    for (int offset = -1; offset <= 3; offset++) begin
+      lose_one();
+      if (offset >= 0) rx_reset_offsets.push_back(offset);
+      rx_reset_flood = 1;
+      repeat (8) ctl_cycle();
+      acked_before = acks_across_reset;
+      fork
+        pulse_sym_reset(SYM_RESET_LOW);
+      join_none
+      transfer(1'b1, ADDR_STATUS, 32'h0000_0010, data, acked);
+      rx_reset_flood = 0;
+      if (!acked) fail("clearing write lost across the symbol reset");
+      if (acks_across_reset == acked_before) bench_fail("the clearing write was not pending across the symbol reset");
+      wait_symbol_domain();
+      sym_wait(4);
+      expect_lost(offset >= 1, (offset < 0) ? "after a clearing write across a symbol reset"
+                                            : {"after a clearing write across a symbol reset and a loss at ", relative("E", offset)});
+      expect_register(ADDR_RX_COUNT, 32'd0);
+    end
+
+    // normal traffic afterwards
+    rx_queue_on = 1;
+    payload_compare = 1;
+    bring_up(1, 96, 1'b0, 0);
+    channel_from_plan(1, 0);
+    write_register(ADDR_STATUS, 32'h0000_0010);
+    loopback_run(PATTERN_FULL, 300);
+    expect_register(ADDR_STATUS, 32'h0000_000a);
+    expect_register(ADDR_ID, ID_EXPECTED);
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "modes": test_modes();
+      "gaps": test_gaps();
+      "regs": test_regs();
+      "resets": test_resets();
+      "banks": test_banks();
+      "lms": test_lms();
+      "noise": test_noise();
+      "scan": test_scan();
+      "counts": test_counts();
+      "lost": test_lost();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // ---------------------------------------------------------------------------
   // main
 
@@ -2891,6 +3271,7 @@ module thp_codec_tb;
     rx_payloads.delete();
     rx_input_edges.delete();
     last_rx_in_edge = -100000;
+    rx_queue_on = 1;
     payload_compare = 1;
     rx_log.delete();
     rx_defer = 0;
@@ -2906,6 +3287,15 @@ module thp_codec_tb;
     rx_count_low = 0;
     rx_count_high = 0;
     deferred_count_clear();
+    rx_lost_now = 0;
+    rx_lost_known = 1;
+    rx_lost_sure = 0;
+    rx_switch_edge = -1;
+    rx_switch_old = 0;
+    rx_switch_new = 0;
+    rx_planned.delete();
+    rx_reset_offsets.delete();
+    rx_reset_flood = 0;
     statistics_restart();
     tx_first_time = 0.0;
     tx_last_time = 0.0;
@@ -2955,6 +3345,16 @@ module thp_codec_tb;
     transfer_write = 0;
     transfer_address = '0;
     transfer_data = '0;
+    transfer_first_access = 0;
+    transfer_exact_access = -1;
+    transfer_timed = 0;
+    timed_next = 0;
+    timed_offsets.delete();
+    timed_predicted = -1;
+    transfer_from_idle = 0;
+    last_ack_ctl_edge = -100;
+    access_mark = -1;
+    access_delay = 0;
     transfer_restart();
     transfer_start_count = 0;
     transfer_start_edge = 0;
@@ -3036,19 +3436,29 @@ module thp_codec_tb;
     $display("test %s, seed %0d, sym_clk %0.3f ns, ctl_clk %0.3f ns at phase %0.3f ns", test_name, seed, period, ctl_period,
              ctl_phase);
 
-    case (test_name)
-      "workload": test_workload();
-      "modes": test_modes();
-      "gaps": test_gaps();
-      "regs": test_regs();
-      "resets": test_resets();
-      "banks": test_banks();
-      "lms": test_lms();
-      "noise": test_noise();
-      "scan": test_scan();
-      "counts": test_counts();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may name several tests joined by '+', with both resets pulsed between them.
+    begin
+      string names[$];
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == "+") begin
+          names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+      foreach (names[n]) begin
+        if (n > 0) begin
+          sym_wait(20);
+          fork
+            pulse_sym_reset(SYM_RESET_LOW);
+            pulse_ctl_reset(CTL_RESET_LOW);
+          join
+          wait_symbol_domain();
+        end
+        run_test(names[n]);
+      end
+    end
 
     sym_wait(20);
     if (tx_defer) fail("bank switch left unresolved");
diff --git a/tb/thp_model_pkg.sv b/tb/thp_model_pkg.sv
index 65d0e52..cd8706e 100644
--- a/tb/thp_model_pkg.sv
+++ b/tb/thp_model_pkg.sv
@@ -235,6 +235,12 @@ package thp_model_pkg;
     local bit strobe;
     local bit [31:0] received;
 
+    // RX_LOST, the loss strobe that sets it and the last edge whose loss has set it
+    local bit loss_strobe;
+    local bit lost;
+    local bit lost_known;
+    local int last_loss;
+
     // LMS updater
     local bit lms_enable;
     local int lms_shift;
@@ -253,6 +259,10 @@ package thp_model_pkg;
       edges = 0;
       strobe = 0;
       received = '0;
+      loss_strobe = 0;
+      lost = 0;
+      lost_known = 1;
+      last_loss = -2;
       for (int s = 0; s < 8; s++) state_metric[s] = 0;
       for (int j = 0; j < MODEL_SLOTS; j++) begin
         block_enable[j] = 0;
@@ -390,7 +400,10 @@ package thp_model_pkg;
       return {7'd0, 1'b1, points, decisions};
     endfunction
 
-    function void step(bit valid, int yi, int yq, bit rx_enable, output bit out_valid, output int out_data);
+    // presented is a symbol at the input register. It is taken (valid) while rx_enable is
+    // set and lost while it is clear.
+    function void step(bit valid, int yi, int yq, bit rx_enable, output bit out_valid, output int out_data,
+                       input bit presented = 1'b0);
       int write = edges + 4;
       int write_block = write / BLOCK_LENGTH;
       int write_address = write % BLOCK_LENGTH;
@@ -401,6 +414,14 @@ package thp_model_pkg;
       received += 32'(strobe);
       strobe = valid;
 
+      // RX_LOST is set one edge after the loss, like the count
+      if (loss_strobe) begin
+        lost = 1;
+        lost_known = 1;
+        last_loss = edges - 1;
+      end
+      loss_strobe = presented && !rx_enable;
+
       // The word is stored at the call of its symbol, six edges before the
       // SRAM write, under its write address k = edges + 4.
       word = valid ? receive_symbol(yi, yq) : 64'd0;
@@ -440,6 +461,29 @@ package thp_model_pkg;
       return received;
     endfunction
 
+    // RX_LOST after the last edge, and whether the model knows it
+    function bit lost_flag();
+      return lost;
+    endfunction
+
+    function bit lost_flag_known();
+      return lost_known;
+    endfunction
+
+    // A clearing write whose access cycle ends at one of the edges first to last, counted
+    // from 0 at edge E. A loss at edge w - 1 or later keeps
+    // the flag set, since it wins over the write that ends at w. If the outcome depends on
+    // the edge, the flag is unknown until the next loss or the next certain clear. Returns 0
+    // for edges that the model has not stepped yet.
+    function bit clear_lost(int first, int last);
+      bit kept_first = last_loss >= first - 1;
+      bit kept_last = last_loss >= last - 1;
+      if (first > last || last >= edges) return 0;
+      lost = kept_last;
+      lost_known = kept_first == kept_last;
+      return 1;
+    endfunction
+
     // follows a testbench preload of the counter
     function void preset_received_count(bit [31:0] value);
       received = value;
