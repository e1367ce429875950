diff --git a/design.json b/design.json
index 4a0035c..adb57b5 100644
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/thp_sync.sv",
     "rtl/thp_reset_sync.sv",
     "rtl/thp_clock_gate.sv",
+    "rtl/thp_revision.sv",
     "rtl/thp_reset_ctrl.sv",
     "rtl/thp_reg_port.sv",
     "rtl/thp_reg_file.sv",
diff --git a/rtl/thp_pkg.sv b/rtl/thp_pkg.sv
index 082569a..11f0d57 100644
--- a/rtl/thp_pkg.sv
+++ b/rtl/thp_pkg.sv
@@ -41,7 +41,7 @@ package thp_pkg;
   localparam logic [7:0] ADDR_TAP_B = 8'h20;
   localparam logic [7:0] ADDR_LMS_EST = 8'h30;
 
-  localparam logic [31:0] ID_VALUE = {16'h5448, 8'h02, 8'(TAP_COUNT)};
+  localparam logic [7:0] VERSION = 8'h03;
 
   /* verilator lint_on UNUSEDPARAM */
 
diff --git a/rtl/thp_reg_file.sv b/rtl/thp_reg_file.sv
index 2d1f82f..02c2519 100644
--- a/rtl/thp_reg_file.sv
+++ b/rtl/thp_reg_file.sv
@@ -78,6 +78,7 @@ module thp_reg_file
   logic [31:0]                 switch_count;
   logic [31:0]                 rx_count;
   logic [31:0]                 status_word;
+  logic [7:0]                  version;
   logic [31:0]                 tap_a_word;
   logic [31:0]                 tap_b_word;
   logic [31:0]                 read_word;
@@ -301,6 +302,11 @@ module thp_reg_file
     end
   end
 
+  // version field
+  thp_revision #(.VERSION(VERSION)) u_revision (
+    .version(version)
+  );
+
   // read multiplexer
   assign status_word = {22'd0, tap_refused, mode_refused, 4'd0, bank_b_busy, bank_a_busy, rx_active, tx_active};
   assign lms_read_index = held_address[2:0];
@@ -319,7 +325,7 @@ module thp_reg_file
   always_comb begin
     read_word = '0;
     case (held_address)
-      ADDR_ID: read_word = ID_VALUE;
+      ADDR_ID: read_word = {16'h5448, version, 8'(TAP_COUNT)};
       ADDR_CTRL: read_word = {29'd0, lms_enable, rx_enable, tx_enable};
       ADDR_MODE: read_word = {30'd0, mode};
       ADDR_BANK: read_word = {31'd0, bank_select};
diff --git a/rtl/thp_revision.sv b/rtl/thp_revision.sv
new file mode 100644
index 0000000..7d5751d
--- /dev/null
+++ b/rtl/thp_revision.sv
@@ -0,0 +1,19 @@
+// Version field from tie cells, one pair a bit. Each bit takes the tie of its value, and the
+// other tie of its pair stays unconnected, so that a metal change can set the bit again.
+module thp_revision #(
+  parameter logic [7:0] VERSION = 8'h00
+) (
+  output logic [7:0] version
+);
+
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* dont_touch = "true" *) sg13g2_tiehi u_high (.L_HI(high));
+    (* dont_touch = "true" *) sg13g2_tielo u_low (.L_LO(low));
+
+    assign version[index] = VERSION[index] ? high : low;
+  end
+
+endmodule
diff --git a/tb/thp_codec_tb.sv b/tb/thp_codec_tb.sv
index 83a5c70..29b94c4 100644
--- a/tb/thp_codec_tb.sv
+++ b/tb/thp_codec_tb.sv
@@ -13,7 +13,7 @@ module thp_codec_tb;
   localparam real CTL_DRIVE = 5.0;
   localparam real SYM_RESET_LOW = 200.0;
   localparam real CTL_RESET_LOW = 80.0;
-  localparam logic [31:0] ID_EXPECTED = {16'h5448, 8'h02, 8'(TAP_COUNT)};
+  localparam logic [31:0] ID_EXPECTED = {16'h5448, 8'h03, 8'(TAP_COUNT)};
 
   // traffic patterns
   localparam int PATTERN_OFF = 0;
