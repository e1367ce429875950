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
