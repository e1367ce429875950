// QAM mapper: label and uncoded bits to the level value V of each rail
module thp_qam_mapper
  import thp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enc_valid,
  input  logic [2:0] enc_label,
  input  logic [4:0] enc_uncoded,
  input  logic [1:0] mode,
  output logic       map_valid,
  output logic [9:0] map_symbol_i,
  output logic [9:0] map_symbol_q
);

  // Level i of M sits at (2i + 1) d - 512 with d = 512 / M, which is the
  // index followed by a one and zeros, with the top bit inverted.
  function automatic logic [9:0] level_value(input logic [3:0] index, input logic [1:0] qam_mode);
    case (qam_mode)
      MODE_QAM16: level_value = {~index[1], index[0], 1'b1, 7'b0};
      MODE_QAM64: level_value = {~index[2], index[1:0], 1'b1, 6'b0};
      default: level_value = {~index[3], index[2:0], 1'b1, 5'b0};
    endcase
  endfunction

  // level indices
  logic       label_z0;
  logic       label_z1;
  logic       label_z2;
  logic [3:0] index_i;
  logic [3:0] index_q;

  assign label_z0 = enc_label[0];
  assign label_z1 = enc_label[1];
  assign label_z2 = enc_label[2];

  assign index_i = {enc_uncoded[3], enc_uncoded[1], enc_uncoded[0], label_z1};
  assign index_q = {enc_uncoded[4], enc_uncoded[2], enc_uncoded[0] ^ label_z2, label_z0 ^ label_z1};

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_symbol_i <= '0;
      map_symbol_q <= '0;
    end else begin
      map_valid <= enc_valid;
      if (enc_valid) begin
        map_symbol_i <= level_value(index_i, mode);
        map_symbol_q <= level_value(index_q, mode);
      end
    end
  end

endmodule
