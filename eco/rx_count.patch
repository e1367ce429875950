--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=banks +seed=13",
       "+test=lms +seed=7",
       "+test=noise +seed=8",
-      "+test=scan +seed=9"
+      "+test=scan +seed=9",
+      "+test=counts +seed=10"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/thp_pkg.sv
+++ b/rtl/thp_pkg.sv
@@ -36,11 +36,12 @@
   localparam logic [7:0] ADDR_SWITCH_COUNT = 8'h05;
   localparam logic [7:0] ADDR_TX_COUNT = 8'h06;
   localparam logic [7:0] ADDR_LMS_CTRL = 8'h07;
+  localparam logic [7:0] ADDR_RX_COUNT = 8'h08;
   localparam logic [7:0] ADDR_TAP_A = 8'h10;
   localparam logic [7:0] ADDR_TAP_B = 8'h20;
   localparam logic [7:0] ADDR_LMS_EST = 8'h30;
 
-  localparam logic [31:0] ID_VALUE = {16'h5448, 8'h01, 8'(TAP_COUNT)};
+  localparam logic [31:0] ID_VALUE = {16'h5448, 8'h02, 8'(TAP_COUNT)};
 
   /* verilator lint_on UNUSEDPARAM */
 
--- a/rtl/thp_reg_file.sv
+++ b/rtl/thp_reg_file.sv
@@ -76,6 +76,7 @@
   logic [IDLE_COUNT_WIDTH-1:0] rx_idle_count;
   logic [31:0]                 tx_count;
   logic [31:0]                 switch_count;
+  logic [31:0]                 rx_count;
   logic [31:0]                 status_word;
   logic [31:0]                 tap_a_word;
   logic [31:0]                 tap_b_word;
@@ -88,6 +89,7 @@
   logic                        lms_step_clk;
   logic                        tx_count_clk;
   logic                        switch_count_clk;
+  logic                        rx_count_clk;
 
   // request synchronizer and handshake
   thp_sync #(
@@ -283,6 +285,22 @@
     end
   end
 
+  // receive counter
+  thp_clock_gate u_rx_count_gate (
+    .clk(clk),
+    .enable(rx_in_valid),
+    .test_enable(scan_en),
+    .gated_clk(rx_count_clk)
+  );
+
+  always_ff @(posedge rx_count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rx_count <= '0;
+    end else begin
+      rx_count <= rx_count + 1'b1;
+    end
+  end
+
   // read multiplexer
   assign status_word = {22'd0, tap_refused, mode_refused, 4'd0, bank_b_busy, bank_a_busy, rx_active, tx_active};
   assign lms_read_index = held_address[2:0];
@@ -309,6 +327,7 @@
       ADDR_SWITCH_COUNT: read_word = switch_count;
       ADDR_TX_COUNT: read_word = tx_count;
       ADDR_LMS_CTRL: read_word = {28'd0, lms_step};
+      ADDR_RX_COUNT: read_word = rx_count;
       default: begin
         if (tap_a_address) begin
           read_word = tap_a_word;
--- a/tb/thp_model_pkg.sv
+++ b/tb/thp_model_pkg.sv
@@ -231,6 +231,10 @@
     local bit block_enable[MODEL_SLOTS];
     local int label[MODEL_SLOTS][BLOCK_LENGTH];
 
+    // RX_COUNT and the input strobe that steps it
+    local bit strobe;
+    local bit [31:0] received;
+
     // LMS updater
     local bit lms_enable;
     local int lms_shift;
@@ -247,6 +251,8 @@
     function void reset();
       qam_mode = 0;
       edges = 0;
+      strobe = 0;
+      received = '0;
       for (int s = 0; s < 8; s++) state_metric[s] = 0;
       for (int j = 0; j < MODEL_SLOTS; j++) begin
         block_enable[j] = 0;
@@ -391,6 +397,10 @@
       int read = edges - RX_LATENCY + 4;
       bit [63:0] word;
 
+      // The count steps one edge after the input register takes the symbol
+      received += 32'(strobe);
+      strobe = valid;
+
       // The word is stored at the call of its symbol, six edges before the
       // SRAM write, under its write address k = edges + 4.
       word = valid ? receive_symbol(yi, yq) : 64'd0;
@@ -424,6 +434,16 @@
     function int step_count();
       return edges;
     endfunction
+
+    // RX_COUNT after the last edge
+    function bit [31:0] received_count();
+      return received;
+    endfunction
+
+    // follows a testbench preload of the counter
+    function void preset_received_count(bit [31:0] value);
+      received = value;
+    endfunction
   endclass
 
 endpackage
--- a/tb/thp_codec_tb.sv
+++ b/tb/thp_codec_tb.sv
@@ -13,7 +13,7 @@
   localparam real CTL_DRIVE = 5.0;
   localparam real SYM_RESET_LOW = 200.0;
   localparam real CTL_RESET_LOW = 80.0;
-  localparam logic [31:0] ID_EXPECTED = {16'h5448, 8'h01, 8'(TAP_COUNT)};
+  localparam logic [31:0] ID_EXPECTED = {16'h5448, 8'h02, 8'(TAP_COUNT)};
 
   // traffic patterns
   localparam int PATTERN_OFF = 0;
@@ -224,6 +224,15 @@
   rx_seen_t  rx_seen[$];
   longint    rx_queue_from;
 
+  // RX_COUNT as the model gives it, the range of the design's count less the model's,
+  // and reads of it taken while an RX_EN change is deferred
+  logic [31:0] rx_count_now;
+  longint      rx_count_low;
+  longint      rx_count_high;
+  logic [31:0] deferred_count_value[$];
+  longint      deferred_count_first[$];
+  longint      deferred_count_last[$];
+
   // receive expectations
   bit     rx_expect_valid;
   int     rx_expect_data;
@@ -309,6 +318,18 @@
   int          sym_resets_started;
   logic [31:0] last_read;
 
+  // access cycle of a count read, found from the value it returned
+  real         sym_rise_time;
+  longint      transfer_sample_edges[$];
+  logic [31:0] transfer_sample_values[$];
+  longint      transfer_model_lowest;
+  longint      transfer_model_highest;
+  longint      transfer_ctl_marks[$];
+  longint      transfer_access_edge;
+  longint      access_low [3][4];
+  longint      access_high [3][4];
+  longint      tx_taken_last;
+
   // requests to the register agent
   typedef struct {
     bit          write;
@@ -469,6 +490,7 @@
 
   always @(posedge ctl_clk) begin
     ctl_edges++;
+    if (transfer_active && transfer_ctl_marks.size() < 4) transfer_ctl_marks.push_back(sym_edges_until_now());
     if (ctl_rst_n === 1'b1) begin
       if (ctl_high_edges < 1000) ctl_high_edges++;
     end else begin
@@ -476,6 +498,13 @@
     end
   end
 
+  // sym_clk rising edges up to and including this instant. A sym_clk flop that shares the
+  // instant with a ctl_clk edge still samples the old ctl_clk value, so the shared edge counts.
+  function automatic longint sym_edges_until_now();
+    if ($realtime - sym_rise_time > period - 0.0001) return sym_edge + 1;
+    return sym_edge;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // transmit model with a replayable log
 
@@ -637,20 +666,56 @@
     rx_apply(rx_model, event_item, 1'b0, 1'b0, out_valid, out_data);
   endfunction
 
+  function automatic void deferred_count_clear();
+    deferred_count_value.delete();
+    deferred_count_first.delete();
+    deferred_count_last.delete();
+  endfunction
+
   // Replay the receive model with RX_EN changing at each edge the CTRL write could have
-  // reached the register file, and keep the one that gives every output the DUT gave.
+  // reached the register file, and keep the first one that gives every output the DUT gave
+  // and can explain the RX_COUNT reads. A rise of RX_EN in traffic can leave several edges
+  // that decode alike, so RX_COUNT is then known only up to an offset from the model's count,
+  // which later reads narrow again.
   function automatic void rx_resolve();
+    longint chosen = -1;
+    thp_rx_model chosen_model;
+    bit chosen_valid = 0;
+    int chosen_data = 0;
+    longint chosen_count = 0;
+    longint offset_low = 0;
+    longint offset_high = 0;
+    int fitting = 0;
+    int decoded_alike = 0;
+
     for (longint candidate = rx_window_first; candidate <= rx_window_last + 1; candidate++) begin
       thp_rx_model model = new();
       bit match = 1;
       int seen = 0;
       bit last_valid = 0;
       int last_data = 0;
+      longint low = rx_count_low;
+      longint high = rx_count_high;
+      longint read_min[] = new[deferred_count_value.size()];
+      longint read_max[] = new[deferred_count_value.size()];
+      foreach (read_min[r]) begin
+        read_min[r] = 64'h7fff_ffff_ffff_ffff;
+        read_max[r] = -1;
+      end
       foreach (rx_log[i]) begin
         bit enable = rx_log[i].enable;
         bit out_valid;
         int out_data;
         if (rx_log[i].window) enable = (rx_log[i].edge_index < candidate) ? 1'(rx_enable_old) : 1'(rx_enable_new);
+        if (rx_log[i].op == RX_STEP) begin
+          foreach (deferred_count_value[r]) begin
+            if (rx_log[i].edge_index >= deferred_count_first[r] && rx_log[i].edge_index <= deferred_count_last[r]) begin
+              longint count = longint'(model.received_count());
+              if (count < read_min[r]) read_min[r] = count;
+              if (count > read_max[r]) read_max[r] = count;
+            end
+          end
+        end
         rx_apply(model, rx_log[i], rx_log[i].valid && enable, enable, out_valid, out_data);
         if (rx_log[i].op == RX_STEP) begin
           last_valid = out_valid;
@@ -666,44 +731,80 @@
           end
         end
       end
-      if (match) begin
-        // words taken before a disable, and from 128 cycles after an enable, must all come out
-        longint first = (rx_enable_new == 0) ? rx_defer_start : rx_window_last + 128;
-        longint last = (rx_enable_new == 0) ? candidate - 1 : sym_edge - RX_PIPE;
-        int taken = 0;
-        int delivered = 0;
-        foreach (rx_log[i])
-          if (rx_log[i].op == RX_STEP && rx_log[i].valid && rx_log[i].edge_index >= first && rx_log[i].edge_index <= last
-              && (rx_log[i].edge_index < candidate ? rx_enable_old : rx_enable_new) == 1) taken++;
-        foreach (rx_seen[i])
-          if (rx_seen[i].valid && rx_seen[i].edge_index - RX_PIPE >= first && rx_seen[i].edge_index - RX_PIPE <= last)
-            delivered++;
-        note($sformatf("RX_EN to %0d took effect at edge %0d of %0d to %0d, block phase %0d, %0d of %0d words checked came out",
-                       rx_enable_new, candidate - e_edge, rx_window_first - e_edge, rx_window_last - e_edge,
-                       (candidate - e_edge + 4) % BLOCK_LENGTH, delivered, taken));
-        if (delivered != taken) fail($sformatf("%0d receive words taken around the RX_EN change never came out", taken - delivered));
-        rx_model = model;
-        rx_expect_valid = last_valid;
-        rx_expect_data = last_data;
-        foreach (rx_log[i]) begin
-          if (rx_log[i].window) begin
-            rx_log[i].enable = (rx_log[i].edge_index < candidate) ? 1'(rx_enable_old) : 1'(rx_enable_new);
-            rx_log[i].window = 0;
-          end
-        end
-        foreach (rx_log[i]) if (rx_log[i].op == RX_STEP && rx_log[i].valid && rx_log[i].enable) last_rx_in_edge = rx_log[i].edge_index;
-        // words taken before now are checked by the model alone
-        rx_seen.delete();
-        rx_payloads.delete();
-        rx_input_edges.delete();
-        rx_queue_from = sym_edge + RX_PIPE + 1;
-        rx_defer = 0;
-        return;
+      if (!match) continue;
+      decoded_alike++;
+
+      foreach (deferred_count_value[r]) begin
+        if (read_max[r] < 0) bench_fail("RX_COUNT read outside the receive log");
+        if (longint'(deferred_count_value[r]) - read_max[r] > low) low = longint'(deferred_count_value[r]) - read_max[r];
+        if (longint'(deferred_count_value[r]) - read_min[r] < high) high = longint'(deferred_count_value[r]) - read_min[r];
+      end
+      if (low > high) continue;
+      fitting++;
+
+      // After the window every candidate takes the same words, so their counts differ by a constant.
+      if (chosen < 0) begin
+        chosen = candidate;
+        chosen_model = model;
+        chosen_valid = last_valid;
+        chosen_data = last_data;
+        chosen_count = longint'(model.received_count());
+        offset_low = low;
+        offset_high = high;
+      end else begin
+        longint shift = longint'(model.received_count()) - chosen_count;
+        if (low + shift < offset_low) offset_low = low + shift;
+        if (high + shift > offset_high) offset_high = high + shift;
+      end
+    end
+
+    if (chosen < 0 && decoded_alike > 0) begin
+      fail($sformatf("RX_COUNT read %0d while RX_EN changed to %0d fits none of the %0d edges that reproduce the receive outputs",
+                     deferred_count_value.size() > 0 ? deferred_count_value[0] : 0, rx_enable_new, decoded_alike));
+      abort_run("RX_COUNT does not follow RX_EN");
+    end
+    if (chosen < 0) begin
+      fail($sformatf("no edge of the CTRL write that set RX_EN to %0d reproduces the %0d receive outputs recorded since",
+                     rx_enable_new, rx_seen.size()));
+      abort_run("receive model cannot follow the design");
+    end
+
+    begin
+      // words taken before a disable, and from 128 cycles after an enable, must all come out
+      longint first = (rx_enable_new == 0) ? rx_defer_start : rx_window_last + 128;
+      longint last = (rx_enable_new == 0) ? chosen - 1 : sym_edge - RX_PIPE;
+      int taken = 0;
+      int delivered = 0;
+      foreach (rx_log[i])
+        if (rx_log[i].op == RX_STEP && rx_log[i].valid && rx_log[i].edge_index >= first && rx_log[i].edge_index <= last
+            && (rx_log[i].edge_index < chosen ? rx_enable_old : rx_enable_new) == 1) taken++;
+      foreach (rx_seen[i])
+        if (rx_seen[i].valid && rx_seen[i].edge_index - RX_PIPE >= first && rx_seen[i].edge_index - RX_PIPE <= last)
+          delivered++;
+      note($sformatf("RX_EN to %0d took effect at edge %0d of %0d to %0d (%0d edges fit), block phase %0d, %0d of %0d words checked came out, RX_COUNT off the model's by %0d to %0d",
+                     rx_enable_new, chosen - e_edge, rx_window_first - e_edge, rx_window_last - e_edge, fitting,
+                     (chosen - e_edge + 4) % BLOCK_LENGTH, delivered, taken, offset_low, offset_high));
+      if (delivered != taken) fail($sformatf("%0d receive words taken around the RX_EN change never came out", taken - delivered));
+    end
+    rx_model = chosen_model;
+    rx_expect_valid = chosen_valid;
+    rx_expect_data = chosen_data;
+    rx_count_low = offset_low;
+    rx_count_high = offset_high;
+    foreach (rx_log[i]) begin
+      if (rx_log[i].window) begin
+        rx_log[i].enable = (rx_log[i].edge_index < chosen) ? 1'(rx_enable_old) : 1'(rx_enable_new);
+        rx_log[i].window = 0;
       end
     end
-    fail($sformatf("no edge of the CTRL write that set RX_EN to %0d reproduces the %0d receive outputs recorded since",
-                   rx_enable_new, rx_seen.size()));
-    abort_run("receive model cannot follow the design");
+    foreach (rx_log[i]) if (rx_log[i].op == RX_STEP && rx_log[i].valid && rx_log[i].enable) last_rx_in_edge = rx_log[i].edge_index;
+    // words taken before now are checked by the model alone
+    rx_seen.delete();
+    rx_payloads.delete();
+    rx_input_edges.delete();
+    rx_queue_from = sym_edge + RX_PIPE + 1;
+    rx_defer = 0;
+    deferred_count_clear();
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -837,6 +938,10 @@
           if (tx_defer || !switch_known) known = '0;
         end
         ADDR_TX_COUNT: value = 32'(x_count);
+        ADDR_RX_COUNT: begin
+          value = rx_count_now + 32'(rx_count_low);
+          if (rx_defer || rx_count_low != rx_count_high) known = '0;
+        end
         ADDR_LMS_CTRL: value = shadow_step;
         default: value = '0;
       endcase
@@ -894,6 +999,10 @@
     last_rx_in_edge = sym_edge - 100000;
     rx_expect_valid = 0;
     rx_expect_data = 0;
+    rx_count_now = '0;
+    rx_count_low = 0;
+    rx_count_high = 0;
+    deferred_count_clear();
     loopback_valid = 0;
     if (rx_source == SOURCE_LOOPBACK) channel_clear();
 
@@ -934,6 +1043,7 @@
     int out_data;
 
     sym_edge++;
+    sym_rise_time = $realtime;
 
     // E is the third edge with sym_rst_n high, or the first in scan mode,
     // where the reset synchronizers pass the pin straight through
@@ -985,13 +1095,14 @@
       end
     end
 
-    if (transfer_active) transfer_sample();
+    if (transfer_active) transfer_sample(1'b1);
   endfunction
 
   // ---------------------------------------------------------------------------
   // symbol clock: output checks and input drive, half a cycle after the edge
 
   always @(negedge sym_clk) begin
+    rx_count_now = rx_model.received_count();
     check_tx();
     check_rx();
     drive_inputs();
@@ -1080,6 +1191,7 @@
         return;
       end
       if (take == 2 && !sym_episode) note_enable_outcome(1);
+      tx_taken_last = source_edge;
       tx_output(tx_slot_data[slot], xi, xq);
     end else begin
       if (take == 1 || xi != tx_last_i || xq != tx_last_q) begin
@@ -1283,9 +1395,18 @@
     transfer_highest = -1;
     transfer_range_known = 1;
     for (int i = 0; i < 3; i++) transfer_outcomes[i] = 0;
+    transfer_sample_edges.delete();
+    transfer_sample_values.delete();
+    transfer_model_lowest = 64'h7fff_ffff_ffff_ffff;
+    transfer_model_highest = -1;
   endfunction
 
-  function automatic void transfer_sample();
+  function automatic bit is_count_address(logic [7:0] addr);
+    return addr == ADDR_TX_COUNT || addr == ADDR_SWITCH_COUNT || addr == ADDR_RX_COUNT;
+  endfunction
+
+  // A sample at a sym_clk edge is what an access at that edge returns.
+  function automatic void transfer_sample(bit at_edge = 1'b0);
     logic [31:0] value;
     logic [31:0] known;
     if (!transfer_write) begin
@@ -1293,12 +1414,29 @@
       transfer_known &= known;
       transfer_ones |= value & known;
       transfer_zeros |= ~value & known;
-      if (transfer_address == ADDR_TX_COUNT || transfer_address == ADDR_SWITCH_COUNT) begin
+      if (transfer_address == ADDR_RX_COUNT) begin
+        if (rx_defer) begin
+          transfer_range_known = 0;
+        end else begin
+          if (longint'(rx_count_now) < transfer_model_lowest) transfer_model_lowest = longint'(rx_count_now);
+          if (longint'(rx_count_now) > transfer_model_highest) transfer_model_highest = longint'(rx_count_now);
+          transfer_lowest = transfer_model_lowest + rx_count_low;
+          transfer_highest = transfer_model_highest + rx_count_high;
+          if (at_edge && known == '1) begin
+            transfer_sample_edges.push_back(sym_edge);
+            transfer_sample_values.push_back(value);
+          end
+        end
+      end else if (is_count_address(transfer_address)) begin
         if (known != '1) begin
           transfer_range_known = 0;
         end else begin
           if (longint'(value) < transfer_lowest) transfer_lowest = longint'(value);
           if (longint'(value) > transfer_highest) transfer_highest = longint'(value);
+          if (at_edge) begin
+            transfer_sample_edges.push_back(sym_edge);
+            transfer_sample_values.push_back(value);
+          end
         end
       end
     end else begin
@@ -1317,6 +1455,8 @@
     transfer_data = wdata;
     transfer_start_count = x_count;
     transfer_start_edge = sym_edge;
+    transfer_ctl_marks.delete();
+    transfer_access_edge = -1;
     transfer_restart();
     if (write && addr == ADDR_CTRL) begin
       if (wdata[0] != shadow_ctrl[0]) begin
@@ -1356,13 +1496,37 @@
     end
   endfunction
 
+  // the one edge whose sample equals the value read, if the count moved at every edge
+  function automatic void find_access_edge(logic [31:0] rdata);
+    transfer_access_edge = -1;
+    foreach (transfer_sample_values[i]) begin
+      if (transfer_sample_values[i] != rdata) continue;
+      if (transfer_access_edge >= 0) begin
+        transfer_access_edge = -1;
+        return;
+      end
+      transfer_access_edge = transfer_sample_edges[i];
+    end
+  endfunction
+
   function automatic void check_read(logic [31:0] rdata);
     logic [31:0] mask;
     int bank;
     int index;
-    if (transfer_address == ADDR_TX_COUNT || transfer_address == ADDR_SWITCH_COUNT) begin
-      if (transfer_range_known && (longint'(rdata) < transfer_lowest || longint'(rdata) > transfer_highest))
+    if (is_count_address(transfer_address)) begin
+      if (transfer_address == ADDR_RX_COUNT && rx_defer) begin
+        deferred_count_value.push_back(rdata);
+        deferred_count_first.push_back(transfer_start_edge);
+        deferred_count_last.push_back(sym_edge + 1);
+        return;
+      end
+      if (transfer_range_known && (longint'(rdata) < transfer_lowest || longint'(rdata) > transfer_highest)) begin
         fail($sformatf("read of 0x%02x returned %0d, expected %0d to %0d", transfer_address, rdata, transfer_lowest, transfer_highest));
+      end else if (transfer_address == ADDR_RX_COUNT && transfer_range_known) begin
+        if (longint'(rdata) - transfer_model_highest > rx_count_low) rx_count_low = longint'(rdata) - transfer_model_highest;
+        if (longint'(rdata) - transfer_model_lowest < rx_count_high) rx_count_high = longint'(rdata) - transfer_model_lowest;
+      end
+      find_access_edge(rdata);
       return;
     end
     if (is_tap_address(transfer_address, bank, index) && shadow_tap_uncertain[bank][index]) begin
@@ -1803,6 +1967,7 @@
     if (rx_out_count != words) fail($sformatf("%0d decoded words for %0d sent", rx_out_count, words));
     read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
     expect_register(ADDR_TX_COUNT, 32'(words));
+    expect_register(ADDR_RX_COUNT, 32'(words));
 
     tx_mbps = 1000.0 * real'(tx_out_count * mode_bits(2)) / (tx_last_time - tx_first_time + period);
     rx_mbps = 1000.0 * real'(rx_out_count * mode_bits(2)) / (rx_last_time - rx_first_time + period);
@@ -1822,12 +1987,15 @@
       rx_defer = 1;
       rx_defer_start = sym_edge + 1;
       write_register(ADDR_CTRL, {30'b0, ~shadow_ctrl[1], 1'b1});
+      read_register(ADDR_RX_COUNT, last_read);
       sym_wait(RX_PIPE + 3 * BLOCK_LENGTH);
       rx_resolve();
     end
   endtask
 
   task automatic test_modes();
+    logic [31:0] count;
+
     // receive enable changes in traffic
     program_bank(1, 80);
     write_register(ADDR_BANK, 32'd1);
@@ -1874,6 +2042,7 @@
     read_register(ADDR_STATUS, last_read);
     write_register(ADDR_MODE, 32'd1);
     wait_rx_drained();
+    read_register(ADDR_RX_COUNT, count);
     while (sym_edge - last_rx_in_edge < RX_IDLE + 10) @(posedge sym_clk);
     read_register(ADDR_STATUS, last_read);
     write_register(ADDR_MODE, 32'd3);
@@ -1894,6 +2063,7 @@
     expect_register(ADDR_STATUS, 32'h0000_0008);
     write_register(ADDR_MODE, 32'd1);
     expect_register(ADDR_MODE, 32'd1);
+    expect_register(ADDR_RX_COUNT, count);
 
     // 64-QAM in bursts
     write_register(ADDR_CTRL, 32'd3);
@@ -1913,6 +2083,7 @@
   task automatic test_gaps();
     int tx_patterns [3] = '{PATTERN_ALTERNATE, PATTERN_QUARTER, PATTERN_RANDOM};
     int rx_patterns [3] = '{PATTERN_GAP64, PATTERN_RANDOM, PATTERN_BURSTS};
+    int received = 0;
 
     program_bank(1, 96);
     write_register(ADDR_BANK, 32'd1);
@@ -1932,8 +2103,12 @@
     for (int i = 0; i < 3; i++) begin
       set_rx(SOURCE_FAR_END, rx_patterns[i], 700 + 37 * i, 90);
       set_tx(tx_patterns[i], 240, 50);
+      sym_wait(200 + 50 * i);
+      read_register(ADDR_RX_COUNT, last_read);
       wait_tx_done();
       wait_rx_drained();
+      received += 700 + 37 * i;
+      expect_register(ADDR_RX_COUNT, 32'(received));
     end
     if (rx_latency_max != RX_PIPE) fail($sformatf("largest receive latency %0d", rx_latency_max));
     if (tx_latency_max != TX_PIPE) fail($sformatf("largest transmit latency %0d", tx_latency_max));
@@ -1951,6 +2126,7 @@
     sym_wait(TX_PIPE + 2);
     read_register(ADDR_TX_COUNT, last_read);
     if (longint'(last_read) != x_count) fail("TX_COUNT differs from the symbols seen");
+    expect_register(ADDR_RX_COUNT, 32'(received + 600));
   endtask
 
   task automatic test_regs();
@@ -2017,8 +2193,9 @@
     write_register(ADDR_ID, 32'h0);
     write_register(ADDR_SWITCH_COUNT, 32'hffff_ffff);
     write_register(ADDR_TX_COUNT, 32'hffff_ffff);
+    write_register(ADDR_RX_COUNT, 32'hffff_ffff);
     for (int k = 0; k < L; k++) write_register(ADDR_LMS_EST + 8'(k), 32'hffff_ffff);
-    read_map(8'h00, 8'h07);
+    read_map(8'h00, 8'h08);
     read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
 
     // BANK, then bank A written once two symbols have left it
@@ -2127,6 +2304,7 @@
   task automatic test_resets();
     logic [31:0] data;
     bit acked;
+    int acked_before;
     real start;
     real span;
 
@@ -2143,7 +2321,7 @@
     wait_symbol_domain();
     sym_wait(300);
     set_tx(PATTERN_OFF, 0);
-    read_map(8'h00, 8'h07);
+    read_map(8'h00, 8'h08);
     read_map(ADDR_TAP_B, ADDR_TAP_B + 8'(L - 1));
     read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
 
@@ -2163,9 +2341,50 @@
     if (!acked) fail("first request after the control reset lost");
     wait_tx_done();
     wait_rx_drained();
-    read_map(8'h00, 8'h07);
+    read_map(8'h00, 8'h08);
     read_map(ADDR_TAP_B, ADDR_TAP_B + 8'(L - 1));
 
+    // RX_COUNT through a control reset alone, read in the first cycle after it
+    read_register(ADDR_RX_COUNT, last_read);
+    pulse_ctl_reset(CTL_RESET_LOW);
+    transfer(1'b0, ADDR_RX_COUNT, '0, data, acked);
+    if (!acked) fail("first request after the control reset lost");
+    if (data != last_read) fail($sformatf("RX_COUNT %0d after the control reset, %0d before", data, last_read));
+
+    // RX_COUNT cleared by a symbol reset alone in mid-count, read in the first cycle after it
+    set_tx(PATTERN_BURSTS, -1);
+    sym_wait(300);
+    read_register(ADDR_RX_COUNT, last_read);
+    #(period * 0.53);
+    pulse_sym_reset(SYM_RESET_LOW);
+    transfer(1'b0, ADDR_RX_COUNT, '0, data, acked);
+    if (!acked) fail("first request after the symbol reset lost");
+    if (data != 0) fail($sformatf("RX_COUNT %0d after the symbol reset, %0d before", data, last_read));
+    wait_symbol_domain();
+    sym_wait(40);
+    expect_register(ADDR_RX_COUNT, 32'd0);
+    set_tx(PATTERN_OFF, 0);
+
+    // a read of it pending across the next symbol reset returns the count after that reset
+    bring_up(2, 96, 1'b1, 6);
+    channel_from_plan(1, 0);
+    set_tx(PATTERN_FULL, -1);
+    sym_wait(100);
+    read_register(ADDR_RX_COUNT, last_read);
+    acked_before = acks_across_reset;
+    ctl_cycle();
+    fork
+      pulse_sym_reset(SYM_RESET_LOW);
+    join_none
+    transfer(1'b0, ADDR_RX_COUNT, '0, data, acked);
+    if (!acked) fail("RX_COUNT read lost across the symbol reset");
+    if (acks_across_reset == acked_before) bench_fail("the RX_COUNT read was not pending across the symbol reset");
+    if (data != 0) fail($sformatf("RX_COUNT read across the symbol reset returned %0d, %0d before it", data, last_read));
+    wait_symbol_domain();
+    set_tx(PATTERN_OFF, 0);
+    bring_up(2, 96, 1'b1, 6);
+    channel_from_plan(1, 0);
+
     // both at minimum length, together and overlapping
     set_tx(PATTERN_FULL, -1);
     sym_wait(50);
@@ -2175,7 +2394,7 @@
     join
     transfer(1'b0, ADDR_STATUS, '0, data, acked);
     wait_symbol_domain();
-    read_map(8'h00, 8'h07);
+    read_map(8'h00, 8'h08);
     fork
       pulse_sym_reset(SYM_RESET_LOW);
       begin
@@ -2195,7 +2414,7 @@
     join
     transfer(1'b1, ADDR_TAP_B, 32'h0004_0005, data, acked);
     wait_symbol_domain();
-    read_map(8'h00, 8'h07);
+    read_map(8'h00, 8'h08);
     read_register(ADDR_TAP_B, data);
 
     // length of a transfer and its back-to-back follower, then the sweeps over it
@@ -2348,8 +2567,10 @@
     estimate = wrap_signed(int'(data[15:0]), 16);
     note($sformatf("LMS estimate of tap 1 (real part) %0d, receive input peak %0d", estimate, rx_input_peak));
 
-    // cleared part way through a count, with the updater left on
+    // cleared part way through a count, with the updater left on; RX_COUNT stays
+    expect_register(ADDR_RX_COUNT, 32'd1499);
     write_register(ADDR_LMS_CTRL, 32'h0000_0104);
+    expect_register(ADDR_RX_COUNT, 32'd1499);
     read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
     loopback_run(PATTERN_RANDOM, 503, 70);
     read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
@@ -2427,6 +2648,7 @@
     if (rx_pld_valid !== 1'b1) bench_fail("no decoded words streaming at the stopped-clock reset");
     pulse_sym_reset_clock_stopped(SYM_RESET_LOW);
     wait_symbol_domain();
+    expect_register(ADDR_RX_COUNT, 32'd0);
     set_rx(SOURCE_FAR_END, PATTERN_OFF, 0);
     sym_wait(RX_PIPE + 20);
 
@@ -2451,6 +2673,147 @@
     sym_wait(RX_PIPE + 10);
   endtask
 
+  // Wait for a drive point whose ctl_clk edge is followed, after the given number of edges, by
+  // a ctl_clk period that holds the rarer of its two possible counts of sym_clk edges. Near a
+  // whole ratio of the periods (20 / 6.76 is 2.96) that is a narrow part of the sym_clk period,
+  // which the sixteenths can miss.
+  task automatic wait_ctl_rare(int edges);
+    real step = floor_mod(ctl_period, period);
+    real low = (step < period / 2.0) ? period - step : 0.0;
+    real width = (step < period / 2.0) ? step : period - step;
+    int guard = 0;
+    forever begin
+      ctl_cycle();
+      if (floor_mod(ctl_edge_time - period / 2.0 + real'(edges) * step - low, period) < width) return;
+      guard++;
+      if (guard > 400) abort_run("no ctl_clk edge in the wanted phase");
+    end
+  endtask
+
+  // One access from an idle port at the given part of the sym_clk period, or with rare set, with
+  // its ctl_clk edge of that index starting a period of the rarer count. Both counts step at
+  // every edge in loopback. It is a read of TX_COUNT (kind 0) or RX_COUNT (kind 1), whose
+  // value names its access edge, or a CTRL write that clears TX_EN (kind 2), whose access edge
+  // is that of the last word taken. The access edge is kept as an offset from each of the first
+  // four ctl_clk edges of the transfer.
+  task automatic timed_access(int kind, int part, int rare = -1);
+    logic [31:0] data;
+    longint access;
+    longint marks[$];
+    repeat (6) ctl_cycle();
+    if (rare >= 0) wait_ctl_rare(rare + 1);
+    else wait_ctl_phase(part, 16);
+    if (kind == 2) begin
+      write_register(ADDR_CTRL, 32'd2);
+      marks = transfer_ctl_marks;
+      sym_wait(TX_PIPE + 3);
+      access = tx_taken_last;
+      write_register(ADDR_CTRL, 32'd3);
+      sym_wait(TX_PIPE + 8);
+    end else begin
+      read_register(kind == 0 ? ADDR_TX_COUNT : ADDR_RX_COUNT, data);
+      marks = transfer_ctl_marks;
+      access = transfer_access_edge;
+      // TX_COUNT steps at the end of the cycle in which tx_sym_valid is high, one edge after
+      // the X that the bench counts.
+      if (kind == 0 && access >= 0) access++;
+    end
+    if (access < 0 || marks.size() < 4) begin
+      bench_fail($sformatf("access of kind %0d with no single access edge", kind));
+      return;
+    end
+    for (int m = 0; m < 4; m++) begin
+      longint offset = access - marks[m];
+      if (offset < access_low[kind][m]) access_low[kind][m] = offset;
+      if (offset > access_high[kind][m]) access_high[kind][m] = offset;
+    end
+  endtask
+
+  task automatic test_counts();
+    logic [31:0] count;
+    int fixed = -1;
+
+    // both counts stepping at every edge in loopback, read at each sixteenth of the period
+    bring_up(2, 96, 1'b0, 0);
+    channel_from_plan(1, 0);
+    set_rx(SOURCE_LOOPBACK, PATTERN_OFF, 0);
+    set_tx(PATTERN_FULL, -1);
+    sym_wait(20);
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int m = 0; m < 4; m++) begin
+        access_low[kind][m] = 64'h7fff_ffff_ffff_ffff;
+        access_high[kind][m] = -64'h7fff_ffff_ffff_ffff;
+      end
+    end
+    for (int part = 0; part < 16; part++) begin
+      timed_access(0, part);
+      timed_access(1, part);
+    end
+    for (int part = 0; part < 16; part++) timed_access(2, part);
+
+    // An edge next to the one that raises the request level shows a fixed delay too, unless some
+    // access has a period of the rarer count between them. So each kind also starts one such
+    // period at each of the first three edges.
+    for (int rare = 0; rare < 3; rare++)
+      for (int kind = 0; kind < 3; kind++) timed_access(kind, 0, rare);
+    set_tx(PATTERN_OFF, 0);
+    wait_tx_done();
+    wait_rx_drained();
+    expect_register(ADDR_RX_COUNT, 32'(x_count));
+
+    // Only one ctl_clk edge gives the TX_EN writes a fixed delay to their access. Reads of
+    // either count must show the same delay, so that a read in the cycle the count steps
+    // returns the value before the step.
+    for (int m = 0; m < 4 && fixed < 0; m++)
+      if (access_low[2][m] == access_high[2][m]) fixed = m;
+    if (fixed < 0) begin
+      bench_fail("TX_EN writes have no fixed access edge");
+    end else begin
+      note($sformatf("access %0d sym_clk edges after ctl_clk edge %0d for TX_EN writes, %0d to %0d for TX_COUNT reads, %0d to %0d for RX_COUNT reads",
+                     access_low[2][fixed], fixed + 1, access_low[0][fixed], access_high[0][fixed],
+                     access_low[1][fixed], access_high[1][fixed]));
+      for (int kind = 0; kind < 2; kind++)
+        if (access_low[kind][fixed] != access_low[2][fixed] || access_high[kind][fixed] != access_low[2][fixed])
+          fail($sformatf("%s reads return the count of %0d to %0d edges after ctl_clk edge %0d, where the access is at %0d",
+                         kind == 0 ? "TX_COUNT" : "RX_COUNT", access_low[kind][fixed], access_high[kind][fixed],
+                         fixed + 1, access_low[2][fixed]));
+    end
+
+    // CTRL, MODE, LMS_CTRL and STATUS writes leave the count
+    read_register(ADDR_RX_COUNT, count);
+    write_register(ADDR_CTRL, 32'd0);
+    wait_rx_idle();
+    write_register(ADDR_MODE, 32'd1);
+    write_register(ADDR_MODE, 32'd3);
+    write_register(ADDR_LMS_CTRL, 32'h0000_0105);
+    write_register(ADDR_CTRL, 32'd4);
+    write_register(ADDR_STATUS, 32'hffff_ffff);
+    expect_register(ADDR_RX_COUNT, count);
+
+    // symbols offered while RX_EN is low are not counted, and counting resumes once it is set
+    far_setup(1, 80);
+    far_ties = 1;
+    set_rx(SOURCE_FAR_END, PATTERN_RANDOM, 400, 60);
+    sym_wait(100);
+    expect_register(ADDR_RX_COUNT, count);
+    wait_rx_done();
+    far_ties = 0;
+    write_register(ADDR_CTRL, 32'd2);
+    sym_wait(140);
+    set_rx(SOURCE_FAR_END, PATTERN_GAP64, 500);
+    sym_wait(150);
+    read_register(ADDR_RX_COUNT, last_read);
+    wait_rx_drained();
+    expect_register(ADDR_RX_COUNT, count + 32'd500);
+    write_register(ADDR_CTRL, 32'd0);
+    far_ties = 1;
+    set_rx(SOURCE_FAR_END, PATTERN_BURSTS, 300);
+    sym_wait(60);
+    read_register(ADDR_RX_COUNT, last_read);
+    wait_rx_done();
+    expect_register(ADDR_RX_COUNT, count + 32'd500);
+  endtask
+
   // ---------------------------------------------------------------------------
   // main
 
@@ -2539,6 +2902,10 @@
     rx_defer_start = 0;
     rx_seen.delete();
     rx_queue_from = 0;
+    rx_count_now = '0;
+    rx_count_low = 0;
+    rx_count_high = 0;
+    deferred_count_clear();
     statistics_restart();
     tx_first_time = 0.0;
     tx_last_time = 0.0;
@@ -2601,6 +2968,12 @@
     sym_reset_after_ack = -1.0;
     sym_resets_started = 0;
     last_read = '0;
+    sym_rise_time = 0.0;
+    tx_taken_last = -1;
+    transfer_sample_edges.delete();
+    transfer_sample_values.delete();
+    transfer_ctl_marks.delete();
+    transfer_access_edge = -1;
     transfers_acked = 0;
     transfers_aborted = 0;
     acks_across_reset = 0;
@@ -2673,6 +3046,7 @@
       "lms": test_lms();
       "noise": test_noise();
       "scan": test_scan();
+      "counts": test_counts();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/thp_rx_count_wrap_tb.sv
+++ b/tb/thp_rx_count_wrap_tb.sv
@@ -0,0 +1,280 @@
+`timescale 1ns/1ps
+
+// RX_COUNT through its wrap from 2^32-1 to 0, from a count preloaded by a force
+module thp_rx_count_wrap_tb;
+  import thp_pkg::*;
+  import thp_model_pkg::*;
+
+  localparam real CTL_HALF = 10.0;
+  localparam real CTL_DRIVE = 5.0;
+  localparam logic [31:0] PRELOAD = 32'hffff_ffc0;
+
+  // ports
+  logic        sym_clk;
+  logic        ctl_clk;
+  logic        sym_rst_n;
+  logic        ctl_rst_n;
+  logic        tx_pld_valid;
+  logic [6:0]  tx_pld_data;
+  logic        rx_pld_valid;
+  logic [6:0]  rx_pld_data;
+  logic        tx_sym_valid;
+  logic [9:0]  tx_sym_i;
+  logic [9:0]  tx_sym_q;
+  logic        rx_sym_valid;
+  logic [11:0] rx_sym_i;
+  logic [11:0] rx_sym_q;
+  logic        reg_req;
+  logic        reg_write;
+  logic [7:0]  reg_addr;
+  logic [31:0] reg_wdata;
+  logic        reg_ack;
+  logic [31:0] reg_rdata;
+  logic        scan_en;
+  logic        scan_mode;
+  logic [7:0]  scan_in;
+  logic [7:0]  scan_out;
+
+  thp_codec dut (
+    .sym_clk      (sym_clk),
+    .ctl_clk      (ctl_clk),
+    .sym_rst_n    (sym_rst_n),
+    .ctl_rst_n    (ctl_rst_n),
+    .tx_pld_valid (tx_pld_valid),
+    .tx_pld_data  (tx_pld_data),
+    .rx_pld_valid (rx_pld_valid),
+    .rx_pld_data  (rx_pld_data),
+    .tx_sym_valid (tx_sym_valid),
+    .tx_sym_i     (tx_sym_i),
+    .tx_sym_q     (tx_sym_q),
+    .rx_sym_valid (rx_sym_valid),
+    .rx_sym_i     (rx_sym_i),
+    .rx_sym_q     (rx_sym_q),
+    .reg_req      (reg_req),
+    .reg_write    (reg_write),
+    .reg_addr     (reg_addr),
+    .reg_wdata    (reg_wdata),
+    .reg_ack      (reg_ack),
+    .reg_rdata    (reg_rdata),
+    .scan_en      (scan_en),
+    .scan_mode    (scan_mode),
+    .scan_in      (scan_in),
+    .scan_out     (scan_out)
+  );
+
+  real          period;
+  int           error_count;
+  string        first_error;
+  int unsigned  random_state;
+  thp_rx_model  model;
+  bit           counting;
+  bit           rx_enable;
+  int           traffic_left;
+  int           traffic_density;
+  bit           drive_valid;
+  int           drive_i;
+  int           drive_q;
+  bit           sampling;
+  logic [31:0]  samples[$];
+
+  function automatic void fail(string message);
+    error_count++;
+    $display("ERROR %0.3f ns: %s", $realtime, message);
+    if (error_count == 1) first_error = message;
+  endfunction
+
+  function automatic int unsigned random_word();
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 17);
+    random_state = random_state ^ (random_state << 5);
+    return random_state;
+  endfunction
+
+  // clocks
+  initial begin
+    sym_clk = 1'b0;
+    forever #(period / 2.0) sym_clk = ~sym_clk;
+  end
+
+  initial begin
+    ctl_clk = 1'b0;
+    #(3.3);
+    forever #(CTL_HALF) ctl_clk = ~ctl_clk;
+  end
+
+  // Model at each edge. The count before the edge's step is what an access at this edge returns.
+  always @(posedge sym_clk) begin
+    if (counting) begin
+      bit out_valid;
+      int out_data;
+      if (sampling) samples.push_back(model.received_count());
+      model.step(drive_valid && rx_enable, drive_i, drive_q, rx_enable, out_valid, out_data);
+    end
+  end
+
+  // receive symbols, random data and gaps
+  always @(negedge sym_clk) begin
+    drive_valid = traffic_left > 0 && int'(random_word() % 100) < traffic_density;
+    if (drive_valid) traffic_left--;
+    drive_i = int'(random_word() & 12'hfff);
+    drive_q = int'(random_word() & 12'hfff);
+    rx_sym_valid = drive_valid;
+    rx_sym_i = 12'(drive_i);
+    rx_sym_q = 12'(drive_q);
+  end
+
+  task automatic ctl_cycle();
+    @(posedge ctl_clk);
+    #(CTL_DRIVE);
+  endtask
+
+  // One transfer, with the count model sampled at every edge it spans
+  task automatic transfer(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
+    int waited = 0;
+    ctl_cycle();
+    reg_req = 1'b1;
+    reg_write = write;
+    reg_addr = addr;
+    reg_wdata = wdata;
+    samples.delete();
+    samples.push_back(model.received_count());
+    sampling = 1;
+    do begin
+      ctl_cycle();
+      waited++;
+      if (waited > 200) begin
+        fail($sformatf("no reg_ack for 0x%02x", addr));
+        $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
+        $finish;
+      end
+    end while (reg_ack !== 1'b1);
+    rdata = reg_rdata;
+    sampling = 0;
+    reg_req = 1'b0;
+    repeat (4) ctl_cycle();
+  endtask
+
+  task automatic write_register(logic [7:0] addr, logic [31:0] data);
+    logic [31:0] rdata;
+    transfer(1'b1, addr, data, rdata);
+  endtask
+
+  // a read of RX_COUNT must return the model's count at one of the edges it spans
+  task automatic read_count(output logic [31:0] data);
+    bit found = 0;
+    transfer(1'b0, ADDR_RX_COUNT, '0, data);
+    foreach (samples[i]) if (samples[i] == data) found = 1;
+    if (!found)
+      fail($sformatf("RX_COUNT read 0x%08x, model 0x%08x to 0x%08x over the transfer", data, samples[0], samples[$]));
+  endtask
+
+  task automatic expect_count(logic [31:0] expected);
+    logic [31:0] data;
+    read_count(data);
+    if (data != expected) fail($sformatf("RX_COUNT reads 0x%08x, test expects 0x%08x", data, expected));
+  endtask
+
+  task automatic run_traffic(int words, int density);
+    @(posedge sym_clk);
+    traffic_density = density;
+    traffic_left = words;
+  endtask
+
+  task automatic wait_traffic();
+    while (traffic_left > 0) @(posedge sym_clk);
+    repeat (4) @(posedge sym_clk);
+  endtask
+
+  initial begin : main
+    logic [31:0] data;
+    if (!$value$plusargs("period_ns=%f", period)) period = 7.518;
+    random_state = 32'h6d2b_79f5;
+    error_count = 0;
+    first_error = "";
+    counting = 0;
+    rx_enable = 0;
+    traffic_left = 0;
+    traffic_density = 0;
+    drive_valid = 0;
+    drive_i = 0;
+    drive_q = 0;
+    sampling = 0;
+    model = new();
+    sym_rst_n = 1'b0;
+    ctl_rst_n = 1'b0;
+    tx_pld_valid = 1'b0;
+    tx_pld_data = '0;
+    rx_sym_valid = 1'b0;
+    rx_sym_i = '0;
+    rx_sym_q = '0;
+    reg_req = 1'b0;
+    reg_write = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    scan_en = 1'b0;
+    scan_mode = 1'b0;
+    scan_in = '0;
+    fork
+      begin
+        #(200000.0);
+        fail("watchdog");
+        $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
+        $finish;
+      end
+    join_none
+
+    // Both resets are released, then pulsed once more, so that registers behind clock gates
+    // also see a falling reset edge.
+    #(101.3);
+    ctl_rst_n = 1'b1;
+    #(120.0);
+    sym_rst_n = 1'b1;
+    #(300.0);
+    sym_rst_n = 1'b0;
+    ctl_rst_n = 1'b0;
+    #(221.3);
+    ctl_rst_n = 1'b1;
+    sym_rst_n = 1'b1;
+    repeat (20) @(posedge sym_clk);
+
+    write_register(ADDR_CTRL, 32'd2);
+    rx_enable = 1;
+    repeat (8) @(posedge sym_clk);
+
+    // The count can't reach the wrap in a simulation, so it is preloaded between two edges,
+    // with no symbol in the front end.
+    @(negedge sym_clk);
+    $display("preloading RX_COUNT to 0x%08x by a force on the counter", PRELOAD);
+    force dut.u_reg_file.rx_count = PRELOAD;
+    #(1.0);
+    release dut.u_reg_file.rx_count;
+    model.preset_received_count(PRELOAD);
+    counting = 1;
+    expect_count(PRELOAD);
+
+    // up to 24 short of the wrap, with gaps
+    run_traffic(40, 60);
+    wait_traffic();
+    expect_count(PRELOAD + 32'd40);
+
+    // through the wrap at full rate, with back-to-back reads while the count steps
+    run_traffic(100, 100);
+    while (traffic_left > 0) begin
+      read_count(data);
+      $display("RX_COUNT read 0x%08x in traffic, model 0x%08x to 0x%08x over the transfer", data, samples[0], samples[$]);
+    end
+    wait_traffic();
+    expect_count(PRELOAD + 32'd140);
+
+    // counting goes on after the wrap, and a write to the register changes nothing
+    run_traffic(30, 50);
+    wait_traffic();
+    write_register(ADDR_RX_COUNT, 32'hffff_ffff);
+    expect_count(PRELOAD + 32'd170);
+
+    if (error_count == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
+    $finish;
+  end
+
+endmodule
