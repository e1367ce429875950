// Survivor bank: one 64x64 single-port SRAM with BIST off
module thp_survivor_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // bits 63..57 are never written
  localparam logic [63:0] BIT_MASK = {7'b0, {57{1'b1}}};

  // A_REN is tied high, so an enabled bank reads whenever it does not write,
  // and a write passes its data through to the outputs.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b1),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (BIT_MASK),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'b0),
    .A_BIST_DIN  (64'b0),
    .A_BIST_BM   (64'b0)
  );

endmodule
