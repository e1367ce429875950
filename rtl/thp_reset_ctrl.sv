// Reset synchronizers of both domains and the gating of symbol reset assertion.
// The symbol domain may only be reset once the control side has stopped
// acknowledging, so sym_rst_n is masked until hold_confirm from the control
// side arrives through two sym_clk stages. Release is never delayed.
module thp_reset_ctrl (
  input  logic sym_clk,
  input  logic ctl_clk,
  input  logic sym_rst_n,
  input  logic ctl_rst_n,
  input  logic scan_mode,
  input  logic hold_confirm,
  output logic sym_rst_n_int,
  output logic ctl_rst_n_int
);

  logic hold_confirm_sync;
  logic sym_reset_request_n;

  // control domain
  thp_reset_sync u_ctl_reset_sync (
    .clk(ctl_clk),
    .rst_n(ctl_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(ctl_rst_n_int)
  );

  // hold confirmation into the symbol domain
  // Set by the control reset, while hold_confirm itself is 1, so a symbol
  // reset asserted during a control reset goes through at once. It is not
  // reset by the symbol reset that it gates, which would close a loop
  // through the two asynchronous clears.
  thp_sync #(
    .RESET_VALUE(1'b1)
  ) u_hold_confirm_sync (
    .clk(sym_clk),
    .rst_n(ctl_rst_n_int),
    .d(hold_confirm),
    .q(hold_confirm_sync)
  );

  // symbol domain
  // The mask is ignored in scan mode, so the reset stays a primary input there.
  assign sym_reset_request_n = sym_rst_n | (~hold_confirm_sync & ~scan_mode);

  thp_reset_sync u_sym_reset_sync (
    .clk(sym_clk),
    .rst_n(sym_reset_request_n),
    .scan_mode(scan_mode),
    .sync_rst_n(sym_rst_n_int)
  );

endmodule
