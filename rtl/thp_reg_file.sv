// Symbol side of the register port and every register of the map.
// The request level from the control side is synchronized, and the cycle in
// which it is first seen high while the acknowledge is low is the access cycle:
// a write takes effect at its end and the read data register loads. The
// acknowledge level follows the synchronized request, so it rises after the
// access and falls once the control side has dropped its request.
module thp_reg_file
  import thp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   request_level,
  input  logic                                   held_write,
  input  logic [7:0]                             held_address,
  // Bits above the fields of the map are ignored on a write.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                            held_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                   ack_level,
  output logic [31:0]                            read_data,
  output logic                                   tx_enable,
  output logic                                   rx_enable,
  output logic                                   lms_enable,
  output logic [1:0]                             mode,
  output logic                                   bank_select,
  output logic [3:0]                             lms_step,
  output logic                                   lms_clear,
  output logic                                   tap_write_a,
  output logic                                   tap_write_b,
  output logic [2:0]                             tap_write_index,
  output logic [TAP_WIDTH-1:0]                   tap_write_real,
  output logic [TAP_WIDTH-1:0]                   tap_write_imag,
  input  logic                                   x_bank,
  input  logic                                   x1_bank,
  input  logic                                   symbol_sent,
  input  logic                                   bank_switched,
  input  logic                                   tx_pipe_active,
  input  logic                                   map_valid,
  input  logic                                   rx_in_valid,
  input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]    bank_a_tap_real,
  input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]    bank_a_tap_imag,
  input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]    bank_b_tap_real,
  input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0]    bank_b_tap_imag,
  output logic [2:0]                             lms_read_index,
  input  logic [31:0]                            lms_read_data
);

  localparam int IDLE_COUNT_WIDTH = $clog2(RX_IDLE_CYCLES);
  localparam logic [IDLE_COUNT_WIDTH-1:0] IDLE_COUNT_START = IDLE_COUNT_WIDTH'(RX_IDLE_CYCLES - 1);
  localparam int FIELD_PAD = 16 - TAP_WIDTH;

  logic                        request_sync;
  logic                        access;
  logic                        write_access;
  logic [3:0]                  address_index;
  logic                        index_in_range;
  logic                        tap_a_address;
  logic                        tap_b_address;
  logic                        lms_address;
  logic                        ctrl_write;
  logic                        mode_write;
  logic                        bank_write;
  logic                        status_write;
  logic                        lms_ctrl_write;
  logic                        mode_allowed;
  logic                        mode_load;
  logic                        tap_a_refused;
  logic                        tap_b_refused;
  logic                        tx_active;
  logic                        rx_active;
  logic                        bank_a_busy;
  logic                        bank_b_busy;
  logic                        mode_refused;
  logic                        tap_refused;
  logic [IDLE_COUNT_WIDTH-1:0] rx_idle_count;
  logic [31:0]                 tx_count;
  logic [31:0]                 switch_count;
  logic [31:0]                 status_word;
  logic [31:0]                 tap_a_word;
  logic [31:0]                 tap_b_word;
  logic [31:0]                 read_word;
  logic                        switch_seen;
  logic                        read_clk;
  logic                        ctrl_clk;
  logic                        mode_clk;
  logic                        bank_clk;
  logic                        lms_step_clk;
  logic                        tx_count_clk;
  logic                        switch_count_clk;

  // request synchronizer and handshake
  thp_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_level),
    .q(request_sync)
  );

  assign access = request_sync & ~ack_level;
  assign write_access = access & held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request_sync;
    end
  end

  // address decode
  assign address_index = held_address[3:0];
  assign index_in_range = address_index < 4'(TAP_COUNT);
  assign tap_a_address = (held_address[7:4] == ADDR_TAP_A[7:4]) & index_in_range;
  assign tap_b_address = (held_address[7:4] == ADDR_TAP_B[7:4]) & index_in_range;
  assign lms_address = (held_address[7:4] == ADDR_LMS_EST[7:4]) & index_in_range;

  assign ctrl_write = write_access & (held_address == ADDR_CTRL);
  assign mode_write = write_access & (held_address == ADDR_MODE);
  assign bank_write = write_access & (held_address == ADDR_BANK);
  assign status_write = write_access & (held_address == ADDR_STATUS);
  assign lms_ctrl_write = write_access & (held_address == ADDR_LMS_CTRL);

  // activity and bank use
  assign tx_active = tx_pipe_active | map_valid;
  assign rx_active = rx_in_valid | (rx_idle_count != '0);
  assign bank_a_busy = ~bank_select | ~x_bank | ~x1_bank;
  assign bank_b_busy = bank_select | x_bank | x1_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_idle_count <= '0;
    end else if (rx_in_valid) begin
      rx_idle_count <= IDLE_COUNT_START;
    end else if (rx_idle_count != '0) begin
      rx_idle_count <= rx_idle_count - 1'b1;
    end
  end

  // CTRL
  thp_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(ctrl_write),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_enable <= 1'b0;
      rx_enable <= 1'b0;
      lms_enable <= 1'b0;
    end else begin
      tx_enable <= held_write_data[0];
      rx_enable <= held_write_data[1];
      lms_enable <= held_write_data[2];
    end
  end

  // MODE
  assign mode_allowed = ~tx_enable & ~rx_enable & ~tx_active & ~rx_active & (held_write_data[1:0] != 2'd3);
  assign mode_load = mode_write & mode_allowed;

  thp_clock_gate u_mode_gate (
    .clk(clk),
    .enable(mode_load),
    .test_enable(scan_en),
    .gated_clk(mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_QAM16;
    end else begin
      mode <= held_write_data[1:0];
    end
  end

  // BANK
  thp_clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_write),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
    end else begin
      bank_select <= held_write_data[0];
    end
  end

  // LMS_CTRL
  thp_clock_gate u_lms_step_gate (
    .clk(clk),
    .enable(lms_ctrl_write),
    .test_enable(scan_en),
    .gated_clk(lms_step_clk)
  );

  always_ff @(posedge lms_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_step <= '0;
    end else begin
      lms_step <= held_write_data[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_clear <= 1'b0;
    end else begin
      lms_clear <= lms_ctrl_write & held_write_data[8];
    end
  end

  // tap writes
  assign tap_a_refused = tap_a_address & bank_a_busy;
  assign tap_b_refused = tap_b_address & bank_b_busy;
  assign tap_write_a = write_access & tap_a_address & ~bank_a_busy;
  assign tap_write_b = write_access & tap_b_address & ~bank_b_busy;
  assign tap_write_index = held_address[2:0];
  assign tap_write_real = held_write_data[TAP_WIDTH-1:0];
  assign tap_write_imag = held_write_data[16 +: TAP_WIDTH];

  // sticky status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_refused <= 1'b0;
    end else if (mode_write & ~mode_allowed) begin
      mode_refused <= 1'b1;
    end else if (status_write & held_write_data[8]) begin
      mode_refused <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_refused <= 1'b0;
    end else if (write_access & (tap_a_refused | tap_b_refused)) begin
      tap_refused <= 1'b1;
    end else if (status_write & held_write_data[9]) begin
      tap_refused <= 1'b0;
    end
  end

  // transmit counters
  // Both count registers are clock-gated, which also keeps symbol_sent down to
  // a few loads.
  assign switch_seen = symbol_sent & bank_switched;

  thp_clock_gate u_tx_count_gate (
    .clk(clk),
    .enable(symbol_sent),
    .test_enable(scan_en),
    .gated_clk(tx_count_clk)
  );

  always_ff @(posedge tx_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_count <= '0;
    end else begin
      tx_count <= tx_count + 1'b1;
    end
  end

  thp_clock_gate u_switch_count_gate (
    .clk(clk),
    .enable(switch_seen),
    .test_enable(scan_en),
    .gated_clk(switch_count_clk)
  );

  always_ff @(posedge switch_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_count <= '0;
    end else begin
      switch_count <= tx_count;
    end
  end

  // read multiplexer
  assign status_word = {22'd0, tap_refused, mode_refused, 4'd0, bank_b_busy, bank_a_busy, rx_active, tx_active};
  assign lms_read_index = held_address[2:0];

  always_comb begin
    tap_a_word = '0;
    tap_b_word = '0;
    for (int k = 0; k < TAP_COUNT; k++) begin
      if (address_index == 4'(k)) begin
        tap_a_word = {{FIELD_PAD{1'b0}}, bank_a_tap_imag[k], {FIELD_PAD{1'b0}}, bank_a_tap_real[k]};
        tap_b_word = {{FIELD_PAD{1'b0}}, bank_b_tap_imag[k], {FIELD_PAD{1'b0}}, bank_b_tap_real[k]};
      end
    end
  end

  always_comb begin
    read_word = '0;
    case (held_address)
      ADDR_ID: read_word = ID_VALUE;
      ADDR_CTRL: read_word = {29'd0, lms_enable, rx_enable, tx_enable};
      ADDR_MODE: read_word = {30'd0, mode};
      ADDR_BANK: read_word = {31'd0, bank_select};
      ADDR_STATUS: read_word = status_word;
      ADDR_SWITCH_COUNT: read_word = switch_count;
      ADDR_TX_COUNT: read_word = tx_count;
      ADDR_LMS_CTRL: read_word = {28'd0, lms_step};
      default: begin
        if (tap_a_address) begin
          read_word = tap_a_word;
        end else if (tap_b_address) begin
          read_word = tap_b_word;
        end else if (lms_address) begin
          read_word = lms_read_data;
        end
      end
    endcase
  end

  // read data register
  // A write returns 0. The register is held while the acknowledge is high.
  thp_clock_gate u_read_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= held_write ? '0 : read_word;
    end
  end

endmodule
