// Receive input register and the wrapped error of every level class.
// A symbol counts as valid when rx_sym_valid and rx_enable are both high at the
// input register. One cycle later each rail carries, for each class of level
// index modulo 4, the error to the nearest point of the class and the upper two
// bits of that point's level index. The full 12-bit symbol travels alongside
// because the extended decision needs bits 11..10.
module thp_rx_front
  import thp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rx_sym_valid,
  input  logic [RX_WIDTH-1:0]          rx_sym_i,
  input  logic [RX_WIDTH-1:0]          rx_sym_q,
  input  logic                         rx_enable,
  input  logic [1:0]                   mode,
  output logic                         rx_in_valid,
  output logic                         class_valid,
  output logic [3:0][SYMBOL_WIDTH-1:0] class_error_i,
  output logic [3:0][SYMBOL_WIDTH-1:0] class_error_q,
  output logic [3:0][1:0]              class_level_i,
  output logic [3:0][1:0]              class_level_q,
  output logic [RX_WIDTH-1:0]          class_symbol_i,
  output logic [RX_WIDTH-1:0]          class_symbol_q
);

  logic [RX_WIDTH-1:0] in_symbol_i;
  logic [RX_WIDTH-1:0] in_symbol_q;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_in_valid <= 1'b0;
      in_symbol_i <= '0;
      in_symbol_q <= '0;
    end else begin
      rx_in_valid <= rx_sym_valid & rx_enable;
      in_symbol_i <= rx_sym_i;
      in_symbol_q <= rx_sym_q;
    end
  end

  // class errors
  for (genvar c = 0; c < 4; c++) begin : g_class
    localparam logic [SYMBOL_WIDTH-1:0] OFFSET_QAM16 = SYMBOL_WIDTH'((2 * c - 3) * 128);
    localparam logic [SYMBOL_WIDTH-1:0] OFFSET_QAM64 = SYMBOL_WIDTH'((2 * c - 7) * 64);
    localparam logic [SYMBOL_WIDTH-1:0] OFFSET_QAM256 = SYMBOL_WIDTH'((2 * c - 15) * 32);

    logic [SYMBOL_WIDTH-1:0] offset;
    logic [SYMBOL_WIDTH-1:0] shifted_i;
    logic [SYMBOL_WIDTH-1:0] shifted_q;
    logic [SYMBOL_WIDTH-1:0] error_i;
    logic [SYMBOL_WIDTH-1:0] error_q;
    logic [1:0]              level_i;
    logic [1:0]              level_q;

    always_comb begin
      case (mode)
        MODE_QAM16: offset = OFFSET_QAM16;
        MODE_QAM64: offset = OFFSET_QAM64;
        default:    offset = OFFSET_QAM256;
      endcase
    end

    assign shifted_i = in_symbol_i[SYMBOL_WIDTH-1:0] - offset;
    assign shifted_q = in_symbol_q[SYMBOL_WIDTH-1:0] - offset;

    // The error is the low log2(8d) bits, signed. The level bits count whole
    // periods of 8d, rounded to the nearest, modulo M/4.
    always_comb begin
      case (mode)
        MODE_QAM16: begin
          error_i = shifted_i;
          error_q = shifted_q;
          level_i = 2'd0;
          level_q = 2'd0;
        end
        MODE_QAM64: begin
          error_i = {shifted_i[8], shifted_i[8:0]};
          error_q = {shifted_q[8], shifted_q[8:0]};
          level_i = {1'b0, shifted_i[9] ^ shifted_i[8]};
          level_q = {1'b0, shifted_q[9] ^ shifted_q[8]};
        end
        default: begin
          error_i = {{2{shifted_i[7]}}, shifted_i[7:0]};
          error_q = {{2{shifted_q[7]}}, shifted_q[7:0]};
          level_i = shifted_i[9:8] + {1'b0, shifted_i[7]};
          level_q = shifted_q[9:8] + {1'b0, shifted_q[7]};
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        class_error_i[c] <= '0;
        class_error_q[c] <= '0;
        class_level_i[c] <= '0;
        class_level_q[c] <= '0;
      end else begin
        class_error_i[c] <= error_i;
        class_error_q[c] <= error_q;
        class_level_i[c] <= level_i;
        class_level_q[c] <= level_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_symbol_i <= '0;
      class_symbol_q <= '0;
    end else begin
      class_valid <= rx_in_valid;
      class_symbol_i <= in_symbol_i;
      class_symbol_q <= in_symbol_q;
    end
  end

endmodule
