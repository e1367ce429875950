// Tomlinson-Harashima precoder in transposed form, one symbol per valid cycle.
// Each valid symbol forms X from 256 V, the partial sum R2 and the tap-1 product in one
// cycle and moves the partial sums R2..R(L-1) along. Taps 3..L work on X1, which is X one
// symbol later, and add their products one position nearer R2, so that only taps 1 and 2
// and the output register load X. Taps are captured from the selected bank when X loads,
// and every product therefore uses the bank that its X was produced with.
module thp_precoder
  import thp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                map_valid,
  input  logic [SYMBOL_WIDTH-1:0]             map_symbol_i,
  input  logic [SYMBOL_WIDTH-1:0]             map_symbol_q,
  input  logic                                bank_select,
  input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_a_tap_real,
  input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_a_tap_imag,
  input  logic [TRIPLE_WIDTH-1:0]             bank_a_triple_real,
  input  logic [TRIPLE_WIDTH-1:0]             bank_a_triple_imag,
  input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_b_tap_real,
  input  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_b_tap_imag,
  input  logic [TRIPLE_WIDTH-1:0]             bank_b_triple_real,
  input  logic [TRIPLE_WIDTH-1:0]             bank_b_triple_imag,
  output logic                                tx_sym_valid,
  output logic [SYMBOL_WIDTH-1:0]             tx_sym_i,
  output logic [SYMBOL_WIDTH-1:0]             tx_sym_q,
  output logic                                x_bank,
  output logic                                x1_bank,
  output logic                                symbol_sent,
  output logic                                bank_switched
);

  localparam int DIGITS = SYMBOL_WIDTH / 2;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int MAX_ROWS = 32;
  localparam int LOW_WIDTH = SUM_WIDTH - SYMBOL_WIDTH;
  localparam int TOP_SHIFT = 2 * (DIGITS - 1);
  localparam int LOOP_COPIES = 6;
  localparam int DELAY_COPIES = TAP_COUNT - 1;
  localparam int LAST_SUM = TAP_COUNT - 1;

  typedef logic [SUM_WIDTH-1:0] row_t;
  typedef logic [1:0][SUM_WIDTH-1:0] pair_t;
  typedef logic [MAX_ROWS-1:0][SUM_WIDTH-1:0] rows_t;

  // Every row below is placed with its sign bit inverted instead of sign-extended, and a
  // row negated by a fixed sign leaves out its +1. The constants this leaves are kept in the
  // stored partial sums, so the loop's own tree holds no constant row.
  localparam int LOW_DIGIT_WEIGHT = ((1 << TOP_SHIFT) - 1) / 3;
  localparam int BOOTH_WEIGHT = ((1 << (2 * DIGITS)) - 1) / 3;
  localparam int DIGIT_POSITIVE_BIAS = (1 << (TRIPLE_WIDTH - 1)) * LOW_DIGIT_WEIGHT;
  localparam int DIGIT_NEGATIVE_BIAS = ((1 << (TRIPLE_WIDTH - 1)) - 1) * LOW_DIGIT_WEIGHT;
  localparam int BOOTH_BIAS = (1 << TAP_WIDTH) * BOOTH_WEIGHT;

  // stored minus true value of R(k), per rail
  function automatic int sum_offset(input int k, input bit imag);
    int offset;
    offset = imag ? -2 * DIGIT_NEGATIVE_BIAS : -(DIGIT_NEGATIVE_BIAS + DIGIT_POSITIVE_BIAS);
    if (k > 2) begin
      offset = offset - 4 * BOOTH_BIAS - 2 * BOOTH_BIAS * (k - 3);
    end
    return offset;
  endfunction

  function automatic logic [LAST_SUM:2][SUM_WIDTH-1:0] sum_offsets(input bit imag);
    for (int k = 2; k <= LAST_SUM; k++) begin
      sum_offsets[k] = row_t'(sum_offset(k, imag));
    end
  endfunction

  localparam logic [LAST_SUM:2][SUM_WIDTH-1:0] OFFSET_REAL = sum_offsets(1'b0);
  localparam logic [LAST_SUM:2][SUM_WIDTH-1:0] OFFSET_IMAG = sum_offsets(1'b1);
  localparam row_t LAST_CONSTANT_REAL = row_t'(sum_offset(LAST_SUM, 1'b0) - 2 * BOOTH_BIAS);
  localparam row_t LAST_CONSTANT_IMAG = row_t'(sum_offset(LAST_SUM, 1'b1) - 2 * BOOTH_BIAS);

  // Tap-1 rows from radix-4 digits of X. The lower digits select 0, H, 2H or 3H. The top
  // digit is signed (-2 x9 + x8) and selects 0, H, -2H or -H, negative ones inverted. Its +1
  // is worth 256, which goes in as 255 in the top row's empty low byte and 1 in the free
  // bit 0 of row 1, to keep the tree at 13 rows. Each X copy selects half of every row.
  function automatic logic [DIGITS-1:0][SUM_WIDTH-1:0] digit_rows(
    input logic [TAP_WIDTH-1:0]    tap,
    input logic [TRIPLE_WIDTH-1:0] triple,
    input logic [SYMBOL_WIDTH-1:0] x_low,
    input logic [SYMBOL_WIDTH-1:0] x_high,
    input logic                    negate
  );
    logic [3:0][TRIPLE_WIDTH-1:0] multiple;
    logic [3:0][SYMBOL_WIDTH-1:0] top_multiple;
    logic [TRIPLE_WIDTH-1:0] field;
    logic [SYMBOL_WIDTH-1:0] top_field;
    logic top_carry;

    multiple[0] = '0;
    multiple[1] = TRIPLE_WIDTH'(signed'(tap));
    multiple[2] = TRIPLE_WIDTH'(signed'({tap, 1'b0}));
    multiple[3] = triple;

    for (int i = 0; i < DIGITS - 1; i++) begin
      field[TRIPLE_WIDTH/2-1:0] = multiple[x_low[2*i +: 2]][TRIPLE_WIDTH/2-1:0];
      field[TRIPLE_WIDTH-1:TRIPLE_WIDTH/2] = multiple[x_high[2*i +: 2]][TRIPLE_WIDTH-1:TRIPLE_WIDTH/2];
      if (negate) begin
        field = ~field;
      end
      field[TRIPLE_WIDTH-1] = ~field[TRIPLE_WIDTH-1];
      digit_rows[i] = row_t'(field) << (2 * i);
    end

    top_multiple[0] = '0;
    top_multiple[1] = negate ? ~tap : tap;
    top_multiple[2] = negate ? {tap[TAP_WIDTH-2:0], 1'b0} : ~{tap[TAP_WIDTH-2:0], 1'b0};
    top_multiple[3] = negate ? tap : ~tap;
    top_field[SYMBOL_WIDTH/2-1:0] = top_multiple[x_low[TOP_SHIFT +: 2]][SYMBOL_WIDTH/2-1:0];
    top_field[SYMBOL_WIDTH-1:SYMBOL_WIDTH/2] = top_multiple[x_high[TOP_SHIFT +: 2]][SYMBOL_WIDTH-1:SYMBOL_WIDTH/2];
    top_carry = negate ? (x_low[TOP_SHIFT +: 2] == 2'b01) : x_low[TOP_SHIFT + 1];
    digit_rows[DIGITS-1] = {top_field, {LOW_WIDTH{top_carry}}};
    digit_rows[1][0] = top_carry;
  endfunction

  // radix-4 Booth rows of tap times X, with each row's +1 in the free bit of the next row
  // and the last one in a row of its own
  function automatic logic [PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] booth_rows(
    input logic [TAP_WIDTH-1:0]    tap,
    input logic [SYMBOL_WIDTH-1:0] x,
    input logic                    negate
  );
    logic [SYMBOL_WIDTH:0] padded;
    logic [2:0] window;
    logic one;
    logic two;
    logic flip;
    logic [TAP_WIDTH:0] field;

    booth_rows = '0;
    padded = {x, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      window = padded[2*i +: 3];
      one = window[1] ^ window[0];
      two = (window == 3'b100) || (window == 3'b011);
      flip = window[2] ^ negate;
      field = one ? {tap[TAP_WIDTH-1], tap} : (two ? {tap, 1'b0} : '0);
      if (flip) begin
        field = ~field;
      end
      field[TAP_WIDTH] = ~field[TAP_WIDTH];
      booth_rows[i] = booth_rows[i] | (row_t'(field) << (2 * i));
      booth_rows[i + 1][2 * i] = flip;
    end
  endfunction

  // row-wise carry-save reduction to two rows
  function automatic pair_t compress(input rows_t rows, input int count);
    rows_t current;
    rows_t next;
    int groups;
    int remaining;

    current = rows;
    remaining = count;
    while (remaining > 2) begin
      groups = remaining / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = current[3*g] ^ current[3*g+1] ^ current[3*g+2];
        next[2*g+1] = ((current[3*g] & current[3*g+1]) | (current[3*g+2] & (current[3*g] | current[3*g+1]))) << 1;
      end
      for (int r = 0; r < remaining % 3; r++) begin
        next[2*groups+r] = current[3*groups+r];
      end
      current = next;
      remaining = 2 * groups + remaining % 3;
    end
    return current[1:0];
  endfunction

  // bits 17..8 of the sum of a carry-save pair: Kogge-Stone prefixes on bits 7..0 and
  // 17..8, and a carry select on the upper part by the carry out of the lower one
  function automatic logic [SYMBOL_WIDTH-1:0] resolve(input pair_t pair);
    row_t propagate;
    row_t generate_bit;
    row_t group_propagate;
    row_t group_generate;
    logic low_carry;
    logic carry;

    propagate = pair[0] ^ pair[1];
    generate_bit = pair[0] & pair[1];
    group_propagate = propagate;
    group_generate = generate_bit;
    for (int distance = 1; distance < SYMBOL_WIDTH; distance = 2 * distance) begin
      for (int j = SUM_WIDTH - 1; j >= distance; j--) begin
        if ((j < LOW_WIDTH) || (j - distance >= LOW_WIDTH)) begin
          group_generate[j] = group_generate[j] | (group_propagate[j] & group_generate[j - distance]);
          group_propagate[j] = group_propagate[j] & group_propagate[j - distance];
        end
      end
    end

    low_carry = group_generate[LOW_WIDTH-1];
    resolve[0] = propagate[LOW_WIDTH] ^ low_carry;
    for (int j = 1; j < SYMBOL_WIDTH; j++) begin
      carry = low_carry ? (group_generate[LOW_WIDTH+j-1] | group_propagate[LOW_WIDTH+j-1]) : group_generate[LOW_WIDTH+j-1];
      resolve[j] = propagate[LOW_WIDTH+j] ^ carry;
    end
  endfunction

  // X and its copies: x_loop 0-1 and 2-3 select the tap-1 rows of the real and imaginary
  // rails, 4-5 feed tap 2 and X1. x_delay 0-1 serve tap 3 per rail, x_delay k-1 tap k+1.
  logic [LOOP_COPIES-1:0][SYMBOL_WIDTH-1:0]  x_loop_i;
  logic [LOOP_COPIES-1:0][SYMBOL_WIDTH-1:0]  x_loop_q;
  logic [SYMBOL_WIDTH-1:0]                   x_out_i;
  logic [SYMBOL_WIDTH-1:0]                   x_out_q;
  logic [DELAY_COPIES-1:0][SYMBOL_WIDTH-1:0] x_delay_i;
  logic [DELAY_COPIES-1:0][SYMBOL_WIDTH-1:0] x_delay_q;

  // taps of the banks of X and X1, one copy per rail
  logic [1:0][TAP_WIDTH-1:0]                 x_tap1_real;
  logic [1:0][TAP_WIDTH-1:0]                 x_tap1_imag;
  logic [1:0][TRIPLE_WIDTH-1:0]              x_triple_real;
  logic [1:0][TRIPLE_WIDTH-1:0]              x_triple_imag;
  logic [1:0][TAP_WIDTH-1:0]                 x_tap2_real;
  logic [1:0][TAP_WIDTH-1:0]                 x_tap2_imag;
  logic [TAP_COUNT-1:2][TAP_WIDTH-1:0]       x1_tap_real;
  logic [TAP_COUNT-1:2][TAP_WIDTH-1:0]       x1_tap_imag;

  // partial sums, carry-save
  pair_t                                     sum_r2_real;
  pair_t                                     sum_r2_imag;
  pair_t                                     sum_r_real [3:LAST_SUM];
  pair_t                                     sum_r_imag [3:LAST_SUM];

  logic x_clk;
  logic tap_clk;
  logic sum_clk;

  // bank selection
  logic [1:0][TAP_WIDTH-1:0]           selected_tap_real;
  logic [1:0][TAP_WIDTH-1:0]           selected_tap_imag;
  logic [TRIPLE_WIDTH-1:0]             selected_triple_real;
  logic [TRIPLE_WIDTH-1:0]             selected_triple_imag;
  logic [TAP_COUNT-1:2][TAP_WIDTH-1:0] held_tap_real;
  logic [TAP_COUNT-1:2][TAP_WIDTH-1:0] held_tap_imag;

  assign selected_tap_real = bank_select ? bank_b_tap_real[1:0] : bank_a_tap_real[1:0];
  assign selected_tap_imag = bank_select ? bank_b_tap_imag[1:0] : bank_a_tap_imag[1:0];
  assign selected_triple_real = bank_select ? bank_b_triple_real : bank_a_triple_real;
  assign selected_triple_imag = bank_select ? bank_b_triple_imag : bank_a_triple_imag;
  assign held_tap_real = x_bank ? bank_b_tap_real[TAP_COUNT-1:2] : bank_a_tap_real[TAP_COUNT-1:2];
  assign held_tap_imag = x_bank ? bank_b_tap_imag[TAP_COUNT-1:2] : bank_a_tap_imag[TAP_COUNT-1:2];

  // loop: X = bits 17..8 of 256 V + R2 - H1 X
  rows_t loop_rows_real;
  rows_t loop_rows_imag;
  logic [SYMBOL_WIDTH-1:0] x_next_i;
  logic [SYMBOL_WIDTH-1:0] x_next_q;

  always_comb begin
    loop_rows_real = '0;
    loop_rows_real[DIGITS-1:0] = digit_rows(x_tap1_real[0], x_triple_real[0], x_loop_i[0], x_loop_i[1], 1'b1);
    loop_rows_real[2*DIGITS-1:DIGITS] = digit_rows(x_tap1_imag[0], x_triple_imag[0], x_loop_q[0], x_loop_q[1], 1'b0);
    loop_rows_real[2*DIGITS] = {map_symbol_i, LOW_WIDTH'(0)};
    loop_rows_real[2*DIGITS+1] = sum_r2_real[0];
    loop_rows_real[2*DIGITS+2] = sum_r2_real[1];

    loop_rows_imag = '0;
    loop_rows_imag[DIGITS-1:0] = digit_rows(x_tap1_real[1], x_triple_real[1], x_loop_q[2], x_loop_q[3], 1'b1);
    loop_rows_imag[2*DIGITS-1:DIGITS] = digit_rows(x_tap1_imag[1], x_triple_imag[1], x_loop_i[2], x_loop_i[3], 1'b1);
    loop_rows_imag[2*DIGITS] = {map_symbol_q, LOW_WIDTH'(0)};
    loop_rows_imag[2*DIGITS+1] = sum_r2_imag[0];
    loop_rows_imag[2*DIGITS+2] = sum_r2_imag[1];
  end

  assign x_next_i = resolve(compress(loop_rows_real, 2 * DIGITS + 3));
  assign x_next_q = resolve(compress(loop_rows_imag, 2 * DIGITS + 3));

  // R2 = R3 - H2 X - H3 X1
  rows_t r2_rows_real;
  rows_t r2_rows_imag;
  pair_t r2_next_real;
  pair_t r2_next_imag;
  logic [3:0][PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] r2_products_real;
  logic [3:0][PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] r2_products_imag;

  always_comb begin
    r2_products_real[0] = booth_rows(x_tap2_real[0], x_loop_i[4], 1'b1);
    r2_products_real[1] = booth_rows(x_tap2_imag[0], x_loop_q[4], 1'b0);
    r2_products_real[2] = booth_rows(x1_tap_real[2], x_delay_i[0], 1'b1);
    r2_products_real[3] = booth_rows(x1_tap_imag[2], x_delay_q[0], 1'b0);

    r2_products_imag[0] = booth_rows(x_tap2_real[1], x_loop_q[5], 1'b1);
    r2_products_imag[1] = booth_rows(x_tap2_imag[1], x_loop_i[5], 1'b1);
    r2_products_imag[2] = booth_rows(x1_tap_real[2], x_delay_q[1], 1'b1);
    r2_products_imag[3] = booth_rows(x1_tap_imag[2], x_delay_i[1], 1'b1);

    r2_rows_real = '0;
    r2_rows_imag = '0;
    for (int p = 0; p < 4; p++) begin
      r2_rows_real[DIGITS*p +: DIGITS] = r2_products_real[p][DIGITS-1:0];
      r2_rows_imag[DIGITS*p +: DIGITS] = r2_products_imag[p][DIGITS-1:0];
      r2_rows_real[4*DIGITS+p] = r2_products_real[p][DIGITS];
      r2_rows_imag[4*DIGITS+p] = r2_products_imag[p][DIGITS];
    end
    r2_rows_real[4*DIGITS+4] = sum_r_real[3][0];
    r2_rows_real[4*DIGITS+5] = sum_r_real[3][1];
    r2_rows_imag[4*DIGITS+4] = sum_r_imag[3][0];
    r2_rows_imag[4*DIGITS+5] = sum_r_imag[3][1];
  end

  assign r2_next_real = compress(r2_rows_real, 4 * DIGITS + 6);
  assign r2_next_imag = compress(r2_rows_imag, 4 * DIGITS + 6);

  // R(k) = R(k+1) - H(k+1) X1 for k = 3..L-1
  pair_t sum_next_real [3:LAST_SUM];
  pair_t sum_next_imag [3:LAST_SUM];

  for (genvar k = 3; k <= LAST_SUM; k++) begin : g_partial
    rows_t rows_real;
    rows_t rows_imag;

    always_comb begin
      rows_real = '0;
      rows_real[PRODUCT_ROWS-1:0] = booth_rows(x1_tap_real[k], x_delay_i[k-1], 1'b1);
      rows_real[2*PRODUCT_ROWS-1:PRODUCT_ROWS] = booth_rows(x1_tap_imag[k], x_delay_q[k-1], 1'b0);

      rows_imag = '0;
      rows_imag[PRODUCT_ROWS-1:0] = booth_rows(x1_tap_real[k], x_delay_q[k-1], 1'b1);
      rows_imag[2*PRODUCT_ROWS-1:PRODUCT_ROWS] = booth_rows(x1_tap_imag[k], x_delay_i[k-1], 1'b1);

      if (k < LAST_SUM) begin
        rows_real[2*PRODUCT_ROWS] = sum_r_real[k+1][0];
        rows_real[2*PRODUCT_ROWS+1] = sum_r_real[k+1][1];
        rows_imag[2*PRODUCT_ROWS] = sum_r_imag[k+1][0];
        rows_imag[2*PRODUCT_ROWS+1] = sum_r_imag[k+1][1];
      end else begin
        rows_real[2*PRODUCT_ROWS] = LAST_CONSTANT_REAL;
        rows_imag[2*PRODUCT_ROWS] = LAST_CONSTANT_IMAG;
      end
    end

    assign sum_next_real[k] = compress(rows_real, (k < LAST_SUM) ? 2 * PRODUCT_ROWS + 2 : 2 * PRODUCT_ROWS + 1);
    assign sum_next_imag[k] = compress(rows_imag, (k < LAST_SUM) ? 2 * PRODUCT_ROWS + 2 : 2 * PRODUCT_ROWS + 1);
  end

  // clock gates, all on the stage valid
  thp_clock_gate u_gate_x (
    .clk         (clk),
    .enable      (map_valid),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  thp_clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (map_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  thp_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (map_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // X, its copies, X1 and their banks
  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_loop_i <= '0;
      x_loop_q <= '0;
      x_out_i <= '0;
      x_out_q <= '0;
      x_delay_i <= '0;
      x_delay_q <= '0;
      x_bank <= 1'b0;
      x1_bank <= 1'b0;
    end else begin
      x_loop_i <= {LOOP_COPIES{x_next_i}};
      x_loop_q <= {LOOP_COPIES{x_next_q}};
      x_out_i <= x_next_i;
      x_out_q <= x_next_q;
      for (int c = 0; c < DELAY_COPIES; c++) begin
        x_delay_i[c] <= x_loop_i[4 + c % 2];
        x_delay_q[c] <= x_loop_q[4 + c % 2];
      end
      x_bank <= bank_select;
      x1_bank <= x_bank;
    end
  end

  // Taps are captured with X. A bank in use is never written, so the captured values stay
  // equal to the bank's own for as long as the products need them.
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_tap1_real <= '0;
      x_tap1_imag <= '0;
      x_triple_real <= '0;
      x_triple_imag <= '0;
      x_tap2_real <= '0;
      x_tap2_imag <= '0;
      x1_tap_real <= '0;
      x1_tap_imag <= '0;
    end else begin
      x_tap1_real <= {2{selected_tap_real[0]}};
      x_tap1_imag <= {2{selected_tap_imag[0]}};
      x_triple_real <= {2{selected_triple_real}};
      x_triple_imag <= {2{selected_triple_imag}};
      x_tap2_real <= {2{selected_tap_real[1]}};
      x_tap2_imag <= {2{selected_tap_imag[1]}};
      x1_tap_real <= held_tap_real;
      x1_tap_imag <= held_tap_imag;
    end
  end

  // partial sums start at their stored offsets
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_r2_real <= {row_t'(0), OFFSET_REAL[2]};
      sum_r2_imag <= {row_t'(0), OFFSET_IMAG[2]};
      for (int k = 3; k <= LAST_SUM; k++) begin
        sum_r_real[k] <= {row_t'(0), OFFSET_REAL[k]};
        sum_r_imag[k] <= {row_t'(0), OFFSET_IMAG[k]};
      end
    end else begin
      sum_r2_real <= r2_next_real;
      sum_r2_imag <= r2_next_imag;
      for (int k = 3; k <= LAST_SUM; k++) begin
        sum_r_real[k] <= sum_next_real[k];
        sum_r_imag[k] <= sum_next_imag[k];
      end
    end
  end

  // symbol flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_sym_valid <= 1'b0;
      symbol_sent <= 1'b0;
      bank_switched <= 1'b0;
    end else begin
      tx_sym_valid <= map_valid;
      symbol_sent <= map_valid;
      bank_switched <= map_valid && (bank_select != x_bank);
    end
  end

  assign tx_sym_i = x_out_i;
  assign tx_sym_q = x_out_q;

endmodule
