// Top level of the THP codec: wiring of the transmit path, receive path, LMS updater and register port
module thp_codec
  import thp_pkg::*;
(
  input  logic        tx_pld_valid,
  input  logic [6:0]  tx_pld_data,
  output logic        rx_pld_valid,
  output logic [6:0]  rx_pld_data,
  output logic        tx_sym_valid,
  output logic [9:0]  tx_sym_i,
  output logic [9:0]  tx_sym_q,
  input  logic        rx_sym_valid,
  input  logic [11:0] rx_sym_i,
  input  logic [11:0] rx_sym_q,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Scan chains are stitched to the flops after the floorplan.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        sym_clk,
  input  logic        ctl_clk,
  input  logic        sym_rst_n,
  input  logic        ctl_rst_n
);

  // resets
  logic sym_rst_n_int;
  logic ctl_rst_n_int;
  logic hold_confirm;

  // register port crossing
  logic        request_level;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        ack_level;
  logic [31:0] read_data;

  // configuration
  logic       tx_enable;
  logic       rx_enable;
  logic       lms_enable;
  logic [1:0] mode;
  logic       bank_select;
  logic [3:0] lms_step;
  logic       lms_clear;

  // tap writes and banks
  logic                                tap_write_a;
  logic                                tap_write_b;
  logic [2:0]                          tap_write_index;
  logic [TAP_WIDTH-1:0]                tap_write_real;
  logic [TAP_WIDTH-1:0]                tap_write_imag;
  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_a_tap_real;
  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_a_tap_imag;
  logic [TRIPLE_WIDTH-1:0]             bank_a_triple_real;
  logic [TRIPLE_WIDTH-1:0]             bank_a_triple_imag;
  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_b_tap_real;
  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_b_tap_imag;
  logic [TRIPLE_WIDTH-1:0]             bank_b_triple_real;
  logic [TRIPLE_WIDTH-1:0]             bank_b_triple_imag;

  // transmit path
  logic                    enc_valid;
  logic [2:0]              enc_label;
  logic [4:0]              enc_uncoded;
  logic                    tx_pipe_active;
  logic                    map_valid;
  logic [SYMBOL_WIDTH-1:0] map_symbol_i;
  logic [SYMBOL_WIDTH-1:0] map_symbol_q;
  logic                    x_bank;
  logic                    x1_bank;
  logic                    symbol_sent;
  logic                    bank_switched;

  // receive front end and metrics
  logic                           rx_in_valid;
  logic                           class_valid;
  logic [3:0][SYMBOL_WIDTH-1:0]   class_error_i;
  logic [3:0][SYMBOL_WIDTH-1:0]   class_error_q;
  logic [3:0][1:0]                class_level_i;
  logic [3:0][1:0]                class_level_q;
  logic [RX_WIDTH-1:0]            class_symbol_i;
  logic [RX_WIDTH-1:0]            class_symbol_q;
  logic                           tent_valid;
  logic [SYMBOL_WIDTH-1:0]        tent_error_i;
  logic [SYMBOL_WIDTH-1:0]        tent_error_q;
  logic [RX_WIDTH-1:0]            tent_decision_i;
  logic [RX_WIDTH-1:0]            tent_decision_q;
  logic                           metric_valid;
  logic [7:0][METRIC_WIDTH-1:0]   branch_metric_0;
  logic [7:0][METRIC_WIDTH-1:0]   branch_metric_1;
  logic [7:0][POINT_WIDTH-1:0]    best_point;

  // add-compare-select, survivors and output
  logic                     acs_valid;
  logic [15:0]              acs_decision;
  logic [8*POINT_WIDTH-1:0] acs_point;
  logic [2:0]               best_state;
  logic                     metric_copy;
  logic                     block_start;
  logic [5:0]               buffer_index;
  logic                     merge_valid;
  logic [15:0]              merge_decision;
  logic                     decode_valid;
  logic [15:0]              decode_decision;
  logic                     forward_valid;
  logic [8*POINT_WIDTH-1:0] forward_point;
  logic [2:0]               forward_label;

  // LMS read port
  logic [2:0]  lms_read_index;
  logic [31:0] lms_read_data;

  assign scan_out = '0;

  thp_reset_ctrl u_reset (
    .sym_clk(sym_clk),
    .ctl_clk(ctl_clk),
    .sym_rst_n(sym_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .scan_mode(scan_mode),
    .hold_confirm(hold_confirm),
    .sym_rst_n_int(sym_rst_n_int),
    .ctl_rst_n_int(ctl_rst_n_int)
  );

  thp_reg_port u_reg_port (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n_int),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .sym_rst_n(sym_rst_n),
    .ack_level(ack_level),
    .read_data(read_data),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_write_data(held_write_data),
    .hold_confirm(hold_confirm)
  );

  thp_reg_file u_reg_file (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .scan_en(scan_en),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_write_data(held_write_data),
    .ack_level(ack_level),
    .read_data(read_data),
    .tx_enable(tx_enable),
    .rx_enable(rx_enable),
    .lms_enable(lms_enable),
    .mode(mode),
    .bank_select(bank_select),
    .lms_step(lms_step),
    .lms_clear(lms_clear),
    .tap_write_a(tap_write_a),
    .tap_write_b(tap_write_b),
    .tap_write_index(tap_write_index),
    .tap_write_real(tap_write_real),
    .tap_write_imag(tap_write_imag),
    .x_bank(x_bank),
    .x1_bank(x1_bank),
    .symbol_sent(symbol_sent),
    .bank_switched(bank_switched),
    .tx_pipe_active(tx_pipe_active),
    .map_valid(map_valid),
    .rx_in_valid(rx_in_valid),
    .bank_a_tap_real(bank_a_tap_real),
    .bank_a_tap_imag(bank_a_tap_imag),
    .bank_b_tap_real(bank_b_tap_real),
    .bank_b_tap_imag(bank_b_tap_imag),
    .lms_read_index(lms_read_index),
    .lms_read_data(lms_read_data)
  );

  thp_tx_encoder u_tx_encoder (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .tx_pld_valid(tx_pld_valid),
    .tx_pld_data(tx_pld_data),
    .tx_enable(tx_enable),
    .mode(mode),
    .scan_en(scan_en),
    .enc_valid(enc_valid),
    .enc_label(enc_label),
    .enc_uncoded(enc_uncoded),
    .tx_pipe_active(tx_pipe_active)
  );

  thp_qam_mapper u_mapper (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .enc_valid(enc_valid),
    .enc_label(enc_label),
    .enc_uncoded(enc_uncoded),
    .mode(mode),
    .map_valid(map_valid),
    .map_symbol_i(map_symbol_i),
    .map_symbol_q(map_symbol_q)
  );

  thp_tap_bank u_tap_bank_a (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .scan_en(scan_en),
    .write_enable(tap_write_a),
    .write_index(tap_write_index),
    .write_real(tap_write_real),
    .write_imag(tap_write_imag),
    .tap_real(bank_a_tap_real),
    .tap_imag(bank_a_tap_imag),
    .triple_real(bank_a_triple_real),
    .triple_imag(bank_a_triple_imag)
  );

  thp_tap_bank u_tap_bank_b (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .scan_en(scan_en),
    .write_enable(tap_write_b),
    .write_index(tap_write_index),
    .write_real(tap_write_real),
    .write_imag(tap_write_imag),
    .tap_real(bank_b_tap_real),
    .tap_imag(bank_b_tap_imag),
    .triple_real(bank_b_triple_real),
    .triple_imag(bank_b_triple_imag)
  );

  thp_precoder u_precoder (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .scan_en(scan_en),
    .map_valid(map_valid),
    .map_symbol_i(map_symbol_i),
    .map_symbol_q(map_symbol_q),
    .bank_select(bank_select),
    .bank_a_tap_real(bank_a_tap_real),
    .bank_a_tap_imag(bank_a_tap_imag),
    .bank_a_triple_real(bank_a_triple_real),
    .bank_a_triple_imag(bank_a_triple_imag),
    .bank_b_tap_real(bank_b_tap_real),
    .bank_b_tap_imag(bank_b_tap_imag),
    .bank_b_triple_real(bank_b_triple_real),
    .bank_b_triple_imag(bank_b_triple_imag),
    .tx_sym_valid(tx_sym_valid),
    .tx_sym_i(tx_sym_i),
    .tx_sym_q(tx_sym_q),
    .x_bank(x_bank),
    .x1_bank(x1_bank),
    .symbol_sent(symbol_sent),
    .bank_switched(bank_switched)
  );

  thp_rx_front u_rx_front (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .rx_sym_valid(rx_sym_valid),
    .rx_sym_i(rx_sym_i),
    .rx_sym_q(rx_sym_q),
    .rx_enable(rx_enable),
    .mode(mode),
    .rx_in_valid(rx_in_valid),
    .class_valid(class_valid),
    .class_error_i(class_error_i),
    .class_error_q(class_error_q),
    .class_level_i(class_level_i),
    .class_level_q(class_level_q),
    .class_symbol_i(class_symbol_i),
    .class_symbol_q(class_symbol_q)
  );

  thp_branch_metric u_branch_metric (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .class_valid(class_valid),
    .class_error_i(class_error_i),
    .class_error_q(class_error_q),
    .class_level_i(class_level_i),
    .class_level_q(class_level_q),
    .class_symbol_i(class_symbol_i),
    .class_symbol_q(class_symbol_q),
    .tent_valid(tent_valid),
    .tent_error_i(tent_error_i),
    .tent_error_q(tent_error_q),
    .tent_decision_i(tent_decision_i),
    .tent_decision_q(tent_decision_q),
    .metric_valid(metric_valid),
    .branch_metric_0(branch_metric_0),
    .branch_metric_1(branch_metric_1),
    .best_point(best_point)
  );

  thp_acs u_acs (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .scan_en(scan_en),
    .metric_valid(metric_valid),
    .branch_metric_0(branch_metric_0),
    .branch_metric_1(branch_metric_1),
    .best_point(best_point),
    .metric_copy(metric_copy),
    .acs_valid(acs_valid),
    .acs_decision(acs_decision),
    .acs_point(acs_point),
    .best_state(best_state)
  );

  thp_lms u_lms (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .scan_en(scan_en),
    .tent_valid(tent_valid),
    .tent_error_i(tent_error_i),
    .tent_error_q(tent_error_q),
    .tent_decision_i(tent_decision_i),
    .tent_decision_q(tent_decision_q),
    .lms_enable(lms_enable),
    .lms_step(lms_step),
    .lms_clear(lms_clear),
    .read_index(lms_read_index),
    .read_data(lms_read_data)
  );

  thp_survivor_ctrl u_survivor (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .acs_valid(acs_valid),
    .acs_decision(acs_decision),
    .acs_point(acs_point),
    .rx_enable(rx_enable),
    .metric_copy(metric_copy),
    .block_start(block_start),
    .buffer_index(buffer_index),
    .merge_valid(merge_valid),
    .merge_decision(merge_decision),
    .decode_valid(decode_valid),
    .decode_decision(decode_decision),
    .forward_valid(forward_valid),
    .forward_point(forward_point)
  );

  thp_traceback u_traceback (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .best_state(best_state),
    .block_start(block_start),
    .buffer_index(buffer_index),
    .merge_valid(merge_valid),
    .merge_decision(merge_decision),
    .decode_valid(decode_valid),
    .decode_decision(decode_decision),
    .forward_label(forward_label)
  );

  thp_rx_output u_rx_output (
    .clk(sym_clk),
    .rst_n(sym_rst_n_int),
    .mode(mode),
    .forward_valid(forward_valid),
    .forward_point(forward_point),
    .forward_label(forward_label),
    .rx_pld_valid(rx_pld_valid),
    .rx_pld_data(rx_pld_data)
  );

endmodule
