// Add-compare-select of the 8-state trellis and the best-state search.
// On every valid symbol each state adds the branch metrics of its four incoming
// branches to the metrics of their source states and keeps the smallest sum,
// the lowest decision on a tie. Metrics wrap at 23 bits and are compared by the
// sign of their difference. On metric_copy the metrics are copied, and a
// three-stage compare tree gives the lowest-numbered best state four edges on.
module thp_acs
  import thp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         metric_valid,
  input  logic [7:0][METRIC_WIDTH-1:0] branch_metric_0,
  input  logic [7:0][METRIC_WIDTH-1:0] branch_metric_1,
  input  logic [7:0][POINT_WIDTH-1:0]  best_point,
  input  logic                         metric_copy,
  output logic                         acs_valid,
  output logic [15:0]                  acs_decision,
  output logic [8*POINT_WIDTH-1:0]     acs_point,
  output logic [2:0]                   best_state
);

  localparam int WIDTH = STATE_METRIC_WIDTH;

  // Copy 0 of the state metrics feeds the states with middle bit 0 and copy 1
  // the others, which holds every flop to eight loads. Synthesis must keep both.
  logic [7:0][WIDTH-1:0] state_metric_0;
  logic [7:0][WIDTH-1:0] state_metric_1;
  logic [7:0][WIDTH-1:0] next_metric;
  logic [7:0][1:0]       next_decision;

  // a is less than b when a - b is negative modulo 2^23
  function automatic logic less(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] difference;
    difference = a - b;
    return difference[WIDTH-1];
  endfunction

  // add-compare-select per state
  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam logic A = s[2];
    localparam logic B = s[1];
    localparam logic C = s[0];

    logic [3:0][WIDTH-1:0] candidate;
    logic                  below_1_0;
    logic                  below_2_0;
    logic                  below_2_1;
    logic                  below_3_0;
    logic                  below_3_1;
    logic                  below_3_2;
    logic [3:0]            wins;
    logic [WIDTH-1:0]      selected;

    // branch d = (x2, x1) comes from P = (b ^ x2, c ^ x1, a) with label (x2, x1, a)
    for (genvar d = 0; d < 4; d++) begin : g_branch
      localparam logic X2 = d[1];
      localparam logic X1 = d[0];
      localparam logic [2:0] SOURCE = {B ^ X2, C ^ X1, A};
      localparam logic [2:0] LABEL = {X2, X1, A};

      if (B == 1'b0) begin : g_copy_0
        assign candidate[d] = state_metric_0[SOURCE] + WIDTH'(branch_metric_0[LABEL]);
      end else begin : g_copy_1
        assign candidate[d] = state_metric_1[SOURCE] + WIDTH'(branch_metric_1[LABEL]);
      end
    end

    // All six pairs are compared at once, so that the select follows a single
    // compare. A candidate wins when it is below every earlier candidate and
    // not above any later one, which leaves the lowest decision on a tie.
    assign below_1_0 = less(candidate[1], candidate[0]);
    assign below_2_0 = less(candidate[2], candidate[0]);
    assign below_2_1 = less(candidate[2], candidate[1]);
    assign below_3_0 = less(candidate[3], candidate[0]);
    assign below_3_1 = less(candidate[3], candidate[1]);
    assign below_3_2 = less(candidate[3], candidate[2]);

    assign wins[0] = ~below_1_0 & ~below_2_0 & ~below_3_0;
    assign wins[1] = below_1_0 & ~below_2_1 & ~below_3_1;
    assign wins[2] = below_2_0 & below_2_1 & ~below_3_2;
    assign wins[3] = below_3_0 & below_3_1 & below_3_2;

    // one-hot select
    always_comb begin
      selected = '0;
      for (int d = 0; d < 4; d++) begin
        selected = selected | ({WIDTH{wins[d]}} & candidate[d]);
      end
    end

    assign next_metric[s] = selected;
    assign next_decision[s] = {wins[2] | wins[3], wins[1] | wins[3]};
  end

  // state metrics, clocked only on a valid symbol
  logic metric_clk_0;
  logic metric_clk_1;

  thp_clock_gate u_gate_metric_0 (
    .clk(clk),
    .enable(metric_valid),
    .test_enable(scan_en),
    .gated_clk(metric_clk_0)
  );

  thp_clock_gate u_gate_metric_1 (
    .clk(clk),
    .enable(metric_valid),
    .test_enable(scan_en),
    .gated_clk(metric_clk_1)
  );

  always_ff @(posedge metric_clk_0 or negedge rst_n) begin
    if (!rst_n) begin
      state_metric_0 <= '0;
    end else begin
      state_metric_0 <= next_metric;
    end
  end

  always_ff @(posedge metric_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      state_metric_1 <= '0;
    end else begin
      state_metric_1 <= next_metric;
    end
  end

  // decisions and points
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
      acs_decision <= '0;
      acs_point <= '0;
    end else begin
      acs_valid <= metric_valid;
      acs_decision <= next_decision;
      acs_point <= best_point;
    end
  end

  // metric copy for the best-state search
  logic                  snapshot_clk;
  logic [7:0][WIDTH-1:0] snapshot_metric;
  logic [2:0]            copy_stage;

  thp_clock_gate u_gate_snapshot (
    .clk(clk),
    .enable(metric_copy),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_metric <= '0;
    end else begin
      snapshot_metric <= state_metric_0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_stage <= '0;
    end else begin
      copy_stage <= {copy_stage[1:0], metric_copy};
    end
  end

  // best-state tree, lowest state wins a tie
  logic [3:0]            pair_upper;
  logic [3:0][WIDTH-1:0] pair_winner;
  logic [3:0][WIDTH-1:0] pair_metric;
  logic [3:0]            pair_state;
  logic [1:0]            quad_upper;
  logic [1:0][WIDTH-1:0] quad_winner;
  logic [1:0][1:0]       quad_choice;
  logic [1:0][WIDTH-1:0] quad_metric;
  logic [1:0][1:0]       quad_state;
  logic                  final_upper;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_upper[pair] = less(snapshot_metric[2*pair+1], snapshot_metric[2*pair]);
    assign pair_winner[pair] = pair_upper[pair] ? snapshot_metric[2*pair+1] : snapshot_metric[2*pair];
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign quad_upper[quad] = less(pair_metric[2*quad+1], pair_metric[2*quad]);
    assign quad_winner[quad] = quad_upper[quad] ? pair_metric[2*quad+1] : pair_metric[2*quad];
    assign quad_choice[quad] = quad_upper[quad] ? {1'b1, pair_state[2*quad+1]} : {1'b0, pair_state[2*quad]};
  end

  assign final_upper = less(quad_metric[1], quad_metric[0]);

  // The pair and quad registers run freely on the held copy. Only best_state
  // waits for the copy pulse to reach its third stage, so it holds from the
  // fourth edge after metric_copy until the fourth edge after the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_metric <= '0;
      pair_state <= '0;
      quad_metric <= '0;
      quad_state <= '0;
      best_state <= '0;
    end else begin
      pair_metric <= pair_winner;
      pair_state <= pair_upper;
      quad_metric <= quad_winner;
      quad_state <= quad_choice;
      if (copy_stage[2]) begin
        best_state <= final_upper ? {1'b1, quad_state[1]} : {1'b0, quad_state[0]};
      end
    end
  end

endmodule
