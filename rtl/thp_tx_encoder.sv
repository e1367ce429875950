// Transmit input register and trellis encoder. A payload word is taken into
// the input register when its valid is high and the path is enabled, and one
// cycle later we form its subset label from the two coded bits and the
// encoder state, mask the uncoded bits to the mode, and advance the state.
// Nothing in the label stage changes on a cycle without a valid word.
module thp_tx_encoder
  import thp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tx_pld_valid,
  input  logic [6:0] tx_pld_data,
  input  logic       tx_enable,
  input  logic [1:0] mode,
  input  logic       scan_en,
  output logic       enc_valid,
  output logic [2:0] enc_label,
  output logic [4:0] enc_uncoded,
  output logic       tx_pipe_active
);

  // input register
  logic       input_valid;
  logic [6:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= tx_pld_valid && tx_enable;
      input_data <= tx_pld_data;
    end
  end

  // payload fields
  logic       coded_x1;
  logic       coded_x2;
  logic [4:0] uncoded_mask;
  logic [4:0] uncoded_bits;

  assign coded_x1 = input_data[0];
  assign coded_x2 = input_data[1];

  always_comb begin
    case (mode)
      MODE_QAM16: uncoded_mask = 5'b00001;
      MODE_QAM64: uncoded_mask = 5'b00111;
      default: uncoded_mask = 5'b11111;
    endcase
  end

  assign uncoded_bits = input_data[6:2] & uncoded_mask;

  // label stage
  logic       stage_clk;
  logic [2:0] encoder_state;

  thp_clock_gate u_gate_stage (
    .clk(clk),
    .enable(input_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
    end else begin
      enc_valid <= input_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_label <= '0;
      enc_uncoded <= '0;
      encoder_state <= '0;
    end else begin
      enc_label <= {coded_x2, coded_x1, encoder_state[0]};
      enc_uncoded <= uncoded_bits;
      encoder_state[2] <= encoder_state[0];
      encoder_state[1] <= encoder_state[2] ^ coded_x2;
      encoder_state[0] <= encoder_state[1] ^ coded_x1;
    end
  end

  assign tx_pipe_active = input_valid || enc_valid;

endmodule
