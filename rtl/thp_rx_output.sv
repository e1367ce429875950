// Payload assembly and receive output register
module thp_rx_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mode,
  input  logic        forward_valid,
  input  logic [39:0] forward_point,
  input  logic [2:0]  forward_label,
  output logic        rx_pld_valid,
  output logic [6:0]  rx_pld_data
);

  import thp_pkg::*;

  logic [7:0][4:0] points;
  logic [4:0]      subset_point;
  logic [6:0]      payload;
  logic [6:0]      payload_mask;

  // Point of the decoded subset, then {u, z2, z1}
  assign points = forward_point;
  assign subset_point = points[forward_label];
  assign payload = {subset_point, forward_label[2:1]};

  always_comb begin
    case (mode)
      MODE_QAM16: payload_mask = 7'b0000111;
      MODE_QAM64: payload_mask = 7'b0011111;
      default:    payload_mask = 7'b1111111;
    endcase
  end

  // Assembly register
  logic       assembly_valid;
  logic [6:0] assembly_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_valid <= 1'b0;
      assembly_data <= '0;
    end else begin
      assembly_valid <= forward_valid;
      assembly_data <= forward_valid ? (payload & payload_mask) : 7'b0;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_pld_valid <= 1'b0;
      rx_pld_data <= '0;
    end else begin
      rx_pld_valid <= assembly_valid;
      rx_pld_data <= assembly_data;
    end
  end

endmodule
