// One bank of precoder taps with the registered triple of tap 1
module thp_tap_bank
  import thp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   write_enable,
  input  logic [2:0]                             write_index,
  input  logic [TAP_WIDTH-1:0]                   write_real,
  input  logic [TAP_WIDTH-1:0]                   write_imag,
  output logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]    tap_real,
  output logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]    tap_imag,
  output logic [TRIPLE_WIDTH-1:0]                triple_real,
  output logic [TRIPLE_WIDTH-1:0]                triple_imag
);

  logic [TAP_COUNT-1:0] tap_clk;
  logic                 triple_pending;
  logic                 triple_clk;

  // tap registers, one gate per tap
  for (genvar k = 0; k < TAP_COUNT; k++) begin : g_tap
    logic                 tap_enable;
    logic [TAP_WIDTH-1:0] value_real;
    logic [TAP_WIDTH-1:0] value_imag;

    assign tap_enable = write_enable && (write_index == 3'(k));

    thp_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap_enable),
      .test_enable (scan_en),
      .gated_clk   (tap_clk[k])
    );

    always_ff @(posedge tap_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        value_real <= '0;
        value_imag <= '0;
      end else begin
        value_real <= write_real;
        value_imag <= write_imag;
      end
    end

    assign tap_real[k] = value_real;
    assign tap_imag[k] = value_imag;
  end

  // triple of tap 1, one cycle after its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triple_pending <= 1'b0;
    end else begin
      triple_pending <= write_enable && (write_index == 3'd0);
    end
  end

  thp_clock_gate u_gate_triple (
    .clk         (clk),
    .enable      (triple_pending),
    .test_enable (scan_en),
    .gated_clk   (triple_clk)
  );

  always_ff @(posedge triple_clk or negedge rst_n) begin
    if (!rst_n) begin
      triple_real <= '0;
      triple_imag <= '0;
    end else begin
      triple_real <= {tap_real[0][TAP_WIDTH-1], tap_real[0], 1'b0} + {{2{tap_real[0][TAP_WIDTH-1]}}, tap_real[0]};
      triple_imag <= {tap_imag[0][TAP_WIDTH-1], tap_imag[0], 1'b0} + {{2{tap_imag[0][TAP_WIDTH-1]}}, tap_imag[0]};
    end
  end

endmodule
