// LMS estimate of the residual interference taps seen at this receiver.
// The last L extended decisions shift in on every valid symbol. While the
// updater is enabled, every L-th valid symbol takes a snapshot of its error
// and of those decisions, and the next L cycles feed one tap a cycle through a
// shared complex multiplier into the accumulators, adding e conj(D) / 2^mu.
module thp_lms
  import thp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tent_valid,
  input  logic [9:0]  tent_error_i,
  input  logic [9:0]  tent_error_q,
  input  logic [11:0] tent_decision_i,
  input  logic [11:0] tent_decision_q,
  input  logic        lms_enable,
  input  logic [3:0]  lms_step,
  input  logic        lms_clear,
  input  logic [2:0]  read_index,
  output logic [31:0] read_data
);

  localparam int ERROR_WIDTH = 10;
  localparam int DECISION_WIDTH = RX_WIDTH;
  localparam int PART_WIDTH = ERROR_WIDTH + DECISION_WIDTH + 1;
  localparam logic [2:0] LAST_TAP = 3'(TAP_COUNT - 1);

  // symbol counter
  logic [2:0] symbol_count;
  logic       pass_start;

  assign pass_start = tent_valid && lms_enable && !lms_clear && symbol_count == LAST_TAP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (lms_clear || !lms_enable) begin
      symbol_count <= '0;
    end else if (tent_valid) begin
      if (symbol_count == LAST_TAP) begin
        symbol_count <= '0;
      end else begin
        symbol_count <= symbol_count + 3'd1;
      end
    end
  end

  // decision history, newest first
  logic                      history_clk;
  logic [DECISION_WIDTH-1:0] history_i [TAP_COUNT];
  logic [DECISION_WIDTH-1:0] history_q [TAP_COUNT];

  thp_clock_gate u_gate_history (
    .clk(clk),
    .enable(tent_valid),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAP_COUNT; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
    end else begin
      history_i[0] <= tent_decision_i;
      history_q[0] <= tent_decision_q;
      for (int k = 1; k < TAP_COUNT; k++) begin
        history_i[k] <= history_i[k-1];
        history_q[k] <= history_q[k-1];
      end
    end
  end

  // pass snapshot
  // The snapshot shifts towards entry 0 during a pass, so the multipliers
  // always take their decision from entry 0 and need no tap select.
  // The error is kept twice, one copy for each output part, so that every
  // error register feeds the partial products of one multiplier only.
  logic                             pass_active;
  logic                             snapshot_enable;
  logic                             snapshot_clk;
  logic signed [ERROR_WIDTH-1:0]    real_error_i;
  logic signed [ERROR_WIDTH-1:0]    real_error_q;
  logic signed [ERROR_WIDTH-1:0]    imag_error_i;
  logic signed [ERROR_WIDTH-1:0]    imag_error_q;
  logic        [DECISION_WIDTH-1:0] snapshot_i [TAP_COUNT];
  logic        [DECISION_WIDTH-1:0] snapshot_q [TAP_COUNT];

  assign snapshot_enable = pass_start || pass_active;

  thp_clock_gate u_gate_snapshot (
    .clk(clk),
    .enable(snapshot_enable),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_error_i <= '0;
      real_error_q <= '0;
      imag_error_i <= '0;
      imag_error_q <= '0;
      for (int k = 0; k < TAP_COUNT; k++) begin
        snapshot_i[k] <= '0;
        snapshot_q[k] <= '0;
      end
    end else if (pass_start) begin
      real_error_i <= tent_error_i;
      real_error_q <= tent_error_q;
      imag_error_i <= tent_error_i;
      imag_error_q <= tent_error_q;
      for (int k = 0; k < TAP_COUNT; k++) begin
        snapshot_i[k] <= history_i[k];
        snapshot_q[k] <= history_q[k];
      end
    end else begin
      for (int k = 0; k < TAP_COUNT - 1; k++) begin
        snapshot_i[k] <= snapshot_i[k+1];
        snapshot_q[k] <= snapshot_q[k+1];
      end
      snapshot_i[TAP_COUNT-1] <= '0;
      snapshot_q[TAP_COUNT-1] <= '0;
    end
  end

  // pass sequencer
  // A new pass can start in the cycle that takes the last tap of the one
  // before, because that tap and the new snapshot meet at the same edge.
  logic [2:0] pass_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_index <= '0;
    end else if (lms_clear) begin
      pass_active <= 1'b0;
      pass_index <= '0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      pass_index <= '0;
    end else if (pass_active) begin
      if (pass_index == LAST_TAP) begin
        pass_active <= 1'b0;
        pass_index <= '0;
      end else begin
        pass_index <= pass_index + 3'd1;
      end
    end
  end

  // complex multiply, e conj(D)
  logic                         part_clk;
  logic                         part_valid;
  logic [2:0]                   part_index;
  logic signed [PART_WIDTH-1:0] part_real;
  logic signed [PART_WIDTH-1:0] part_imag;

  thp_clock_gate u_gate_part (
    .clk(clk),
    .enable(pass_active),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_index <= '0;
    end else begin
      part_valid <= pass_active && !lms_clear;
      part_index <= pass_index;
    end
  end

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_real <= '0;
      part_imag <= '0;
    end else begin
      part_real <= PART_WIDTH'(real_error_i) * PART_WIDTH'(signed'(snapshot_i[0]))
                 + PART_WIDTH'(real_error_q) * PART_WIDTH'(signed'(snapshot_q[0]));
      part_imag <= PART_WIDTH'(imag_error_q) * PART_WIDTH'(signed'(snapshot_i[0]))
                 - PART_WIDTH'(imag_error_i) * PART_WIDTH'(signed'(snapshot_q[0]));
    end
  end

  // step size
  // A local copy of the step takes the shifter selects, which fan out to
  // every bit of both rails, off the register file's own timing paths.
  logic [3:0]                   step_shift;
  logic signed [PART_WIDTH-1:0] step_real;
  logic signed [PART_WIDTH-1:0] step_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_shift <= '0;
    end else begin
      step_shift <= lms_step;
    end
  end

  assign step_real = part_real >>> step_shift;
  assign step_imag = part_imag >>> step_shift;

  // accumulate
  // A clear zeroes the shared write data and opens every tap's gate, so it
  // also wins over an update to the same tap in that cycle.
  logic [LMS_ACC_WIDTH-1:0] accumulator_i [TAP_COUNT];
  logic [LMS_ACC_WIDTH-1:0] accumulator_q [TAP_COUNT];
  logic [LMS_ACC_WIDTH-1:0] update_base_i;
  logic [LMS_ACC_WIDTH-1:0] update_base_q;
  logic [LMS_ACC_WIDTH-1:0] update_i;
  logic [LMS_ACC_WIDTH-1:0] update_q;

  always_comb begin
    update_base_i = '0;
    update_base_q = '0;
    for (int k = 0; k < TAP_COUNT; k++) begin
      if (part_index == 3'(k)) begin
        update_base_i = accumulator_i[k];
        update_base_q = accumulator_q[k];
      end
    end
  end

  assign update_i = lms_clear ? '0 : update_base_i + LMS_ACC_WIDTH'(step_real);
  assign update_q = lms_clear ? '0 : update_base_q + LMS_ACC_WIDTH'(step_imag);

  for (genvar k = 0; k < TAP_COUNT; k++) begin : g_tap
    logic                     tap_enable;
    logic                     tap_clk;
    logic [LMS_ACC_WIDTH-1:0] tap_i;
    logic [LMS_ACC_WIDTH-1:0] tap_q;

    assign tap_enable = lms_clear || (part_valid && part_index == 3'(k));

    thp_clock_gate u_gate_tap (
      .clk(clk),
      .enable(tap_enable),
      .test_enable(scan_en),
      .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_i <= '0;
        tap_q <= '0;
      end else begin
        tap_i <= update_i;
        tap_q <= update_q;
      end
    end

    assign accumulator_i[k] = tap_i;
    assign accumulator_q[k] = tap_q;
  end

  // estimate read
  always_comb begin
    read_data = '0;
    for (int k = 0; k < TAP_COUNT; k++) begin
      if (read_index == 3'(k)) begin
        read_data = {accumulator_q[k][LMS_ACC_WIDTH-1:8], accumulator_i[k][LMS_ACC_WIDTH-1:8]};
      end
    end
  end

  // A pass lasts exactly L cycles and the counter needs L valid symbols, so
  // a new pass can only start as the previous one reads its last tap.
  // verilator lint_off SYNCASYNCNET
  // The check only reads the reset to stay quiet while it is asserted.
  a_pass_start_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !pass_start || !pass_active || pass_index == LAST_TAP);
  // verilator lint_on SYNCASYNCNET

endmodule
