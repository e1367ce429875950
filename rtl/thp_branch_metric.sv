// Branch metrics, best points and the tentative decision.
// The first stage squares the sixteen class errors. In parallel it finds the
// classes of least error magnitude on each rail and from them the tentative
// candidate, the first one in label order that reaches the smallest distance.
// The second stage adds the squares into the two candidate distances of each
// subset and keeps the smaller one, the first on a tie, as the branch metric
// together with the point it names.
module thp_branch_metric
  import thp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           class_valid,
  input  logic [3:0][SYMBOL_WIDTH-1:0]   class_error_i,
  input  logic [3:0][SYMBOL_WIDTH-1:0]   class_error_q,
  input  logic [3:0][1:0]                class_level_i,
  input  logic [3:0][1:0]                class_level_q,
  input  logic [RX_WIDTH-1:0]            class_symbol_i,
  input  logic [RX_WIDTH-1:0]            class_symbol_q,
  output logic                           tent_valid,
  output logic [SYMBOL_WIDTH-1:0]        tent_error_i,
  output logic [SYMBOL_WIDTH-1:0]        tent_error_q,
  output logic [RX_WIDTH-1:0]            tent_decision_i,
  output logic [RX_WIDTH-1:0]            tent_decision_q,
  output logic                           metric_valid,
  output logic [7:0][METRIC_WIDTH-1:0]   branch_metric_0,
  output logic [7:0][METRIC_WIDTH-1:0]   branch_metric_1,
  output logic [7:0][POINT_WIDTH-1:0]    best_point
);

  localparam int SQUARE_WIDTH = 2 * SYMBOL_WIDTH - 1;

  // Classes {I, Q} of a candidate of subset z. The first candidate has class
  // bit 1 of the I rail at 0, the second at 1. Labels are z = 4 z2 + 2 z1 + z0.
  function automatic logic [3:0] candidate_classes(input logic [2:0] z, input logic second);
    return {second, z[1], second ^ z[2], z[0] ^ z[1]};
  endfunction

  // squares
  logic                                square_valid;
  logic [3:0][SQUARE_WIDTH-1:0]        square_i;
  logic [3:0][SQUARE_WIDTH-1:0]        square_q;
  logic [3:0][1:0]                     square_level_i;
  logic [3:0][1:0]                     square_level_q;
  logic [RX_WIDTH-1:0]                 square_symbol_i;
  logic [RX_WIDTH-1:0]                 square_symbol_q;
  logic [SYMBOL_WIDTH-1:0]             nearest_error_i;
  logic [SYMBOL_WIDTH-1:0]             nearest_error_q;

  logic [3:0][SQUARE_WIDTH-1:0]        error_square_i;
  logic [3:0][SQUARE_WIDTH-1:0]        error_square_q;
  logic [3:0][SYMBOL_WIDTH-1:0]        magnitude_i;
  logic [3:0][SYMBOL_WIDTH-1:0]        magnitude_q;

  for (genvar c = 0; c < 4; c++) begin : g_square
    // the top product bit is always 0 because |e| is at most 512
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [2*SYMBOL_WIDTH-1:0] product_i;
    logic signed [2*SYMBOL_WIDTH-1:0] product_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product_i = $signed(class_error_i[c]) * $signed(class_error_i[c]);
    assign product_q = $signed(class_error_q[c]) * $signed(class_error_q[c]);
    assign error_square_i[c] = product_i[SQUARE_WIDTH-1:0];
    assign error_square_q[c] = product_q[SQUARE_WIDTH-1:0];

    // magnitude of -512 is 512, still unsigned in 10 bits
    assign magnitude_i[c] = class_error_i[c][SYMBOL_WIDTH-1] ? -class_error_i[c] : class_error_i[c];
    assign magnitude_q[c] = class_error_q[c][SYMBOL_WIDTH-1] ? -class_error_q[c] : class_error_q[c];
  end

  // classes of least magnitude on each rail
  logic [3:0] least_i;
  logic [3:0] least_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      least_i[c] = 1'b1;
      least_q[c] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (magnitude_i[other] < magnitude_i[c]) begin
          least_i[c] = 1'b0;
        end
        if (magnitude_q[other] < magnitude_q[c]) begin
          least_q[c] = 1'b0;
        end
      end
    end
  end

  // tentative candidate in label order
  logic [1:0] nearest_class_i;
  logic [1:0] nearest_class_q;

  always_comb begin
    logic found;
    logic [1:0] class_i;
    logic [1:0] class_q;

    found = 1'b0;
    nearest_class_i = '0;
    nearest_class_q = '0;
    for (int z = 0; z < 8; z++) begin
      for (int second = 0; second < 2; second++) begin
        {class_i, class_q} = candidate_classes(3'(z), 1'(second));
        if (!found && least_i[class_i] && least_q[class_q]) begin
          found = 1'b1;
          nearest_class_i = class_i;
          nearest_class_q = class_q;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_i <= '0;
      square_q <= '0;
      square_level_i <= '0;
      square_level_q <= '0;
      square_symbol_i <= '0;
      square_symbol_q <= '0;
      nearest_error_i <= '0;
      nearest_error_q <= '0;
    end else begin
      square_valid <= class_valid;
      square_i <= error_square_i;
      square_q <= error_square_q;
      square_level_i <= class_level_i;
      square_level_q <= class_level_q;
      square_symbol_i <= class_symbol_i;
      square_symbol_q <= class_symbol_q;
      nearest_error_i <= class_error_i[nearest_class_i];
      nearest_error_q <= class_error_q[nearest_class_q];
    end
  end

  // subset metrics and points
  logic [7:0][METRIC_WIDTH-1:0] subset_metric;
  logic [7:0][POINT_WIDTH-1:0]  subset_point;

  for (genvar z = 0; z < 8; z++) begin : g_subset
    localparam logic [3:0] FIRST = candidate_classes(3'(z), 1'b0);
    localparam logic [3:0] SECOND = candidate_classes(3'(z), 1'b1);
    localparam logic [1:0] FIRST_I = FIRST[3:2];
    localparam logic [1:0] FIRST_Q = FIRST[1:0];
    localparam logic [1:0] SECOND_I = SECOND[3:2];
    localparam logic [1:0] SECOND_Q = SECOND[1:0];

    logic [METRIC_WIDTH-1:0] first_distance;
    logic [METRIC_WIDTH-1:0] second_distance;
    logic                    second_wins;
    logic [1:0]              level_i;
    logic [1:0]              level_q;

    assign first_distance = METRIC_WIDTH'(square_i[FIRST_I]) + METRIC_WIDTH'(square_q[FIRST_Q]);
    assign second_distance = METRIC_WIDTH'(square_i[SECOND_I]) + METRIC_WIDTH'(square_q[SECOND_Q]);
    assign second_wins = second_distance < first_distance;

    assign subset_metric[z] = second_wins ? second_distance : first_distance;
    assign level_i = second_wins ? square_level_i[SECOND_I] : square_level_i[FIRST_I];
    assign level_q = second_wins ? square_level_q[SECOND_Q] : square_level_q[FIRST_Q];

    // u4..u0 = iQ[3], iI[3], iQ[2], iI[2], iI[1]
    assign subset_point[z] = {level_q[1], level_i[1], level_q[0], level_i[0], second_wins};
  end

  // Copy 0 of the branch metrics serves the states with middle bit 0 and copy 1
  // the others, which holds every flop to eight loads in the add-compare-select.
  // Synthesis must keep both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      branch_metric_0 <= '0;
      branch_metric_1 <= '0;
      best_point <= '0;
      tent_error_i <= '0;
      tent_error_q <= '0;
      tent_decision_i <= '0;
      tent_decision_q <= '0;
    end else begin
      metric_valid <= square_valid;
      branch_metric_0 <= subset_metric;
      branch_metric_1 <= subset_metric;
      best_point <= subset_point;
      tent_error_i <= nearest_error_i;
      tent_error_q <= nearest_error_q;
      tent_decision_i <= square_symbol_i - RX_WIDTH'($signed(nearest_error_i));
      tent_decision_q <= square_symbol_q - RX_WIDTH'($signed(nearest_error_q));
    end
  end

  assign tent_valid = metric_valid;

endmodule
