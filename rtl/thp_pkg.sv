// Shared constants of the THP codec
package thp_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // precoder taps, set from trial synthesis
  localparam int TAP_COUNT = 5;

  // number formats
  localparam int SYMBOL_WIDTH = 10;
  localparam int RX_WIDTH = 12;
  localparam int TAP_WIDTH = 10;
  localparam int TRIPLE_WIDTH = 12;
  localparam int SUM_WIDTH = 18;
  localparam int METRIC_WIDTH = 20;
  localparam int STATE_METRIC_WIDTH = 23;
  localparam int POINT_WIDTH = 5;
  localparam int LMS_ACC_WIDTH = 24;

  // survivor memory
  localparam int BANK_COUNT = 5;
  localparam int BLOCK_LENGTH = 64;
  localparam int RX_IDLE_CYCLES = 320;

  // QAM modes
  localparam logic [1:0] MODE_QAM16 = 2'd0;
  localparam logic [1:0] MODE_QAM64 = 2'd1;
  localparam logic [1:0] MODE_QAM256 = 2'd2;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_MODE = 8'h02;
  localparam logic [7:0] ADDR_BANK = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SWITCH_COUNT = 8'h05;
  localparam logic [7:0] ADDR_TX_COUNT = 8'h06;
  localparam logic [7:0] ADDR_LMS_CTRL = 8'h07;
  localparam logic [7:0] ADDR_TAP_A = 8'h10;
  localparam logic [7:0] ADDR_TAP_B = 8'h20;
  localparam logic [7:0] ADDR_LMS_EST = 8'h30;

  localparam logic [31:0] ID_VALUE = {16'h5448, 8'h01, 8'(TAP_COUNT)};

  /* verilator lint_on UNUSEDPARAM */

endpackage
