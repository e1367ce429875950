// Behavioural simulation model of the latch-based clock gate sg13g2_slgcp_1
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  // transparent while the clock is low
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
