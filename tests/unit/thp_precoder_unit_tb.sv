`timescale 1ns/1ps

// Unit testbench of thp_precoder with its two thp_tap_bank instances
module thp_precoder_unit_tb;
  import thp_pkg::*;
  import thp_model_pkg::*;

  localparam int L = TAP_COUNT;
  localparam int HISTORY = 16;

  logic clk;
  logic rst_n;
  logic scan_en;

  // tap bank write ports
  logic                    write_a;
  logic                    write_b;
  logic [2:0]              write_index;
  logic [TAP_WIDTH-1:0]    write_real;
  logic [TAP_WIDTH-1:0]    write_imag;

  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_a_tap_real;
  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_a_tap_imag;
  logic [TRIPLE_WIDTH-1:0]             bank_a_triple_real;
  logic [TRIPLE_WIDTH-1:0]             bank_a_triple_imag;
  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_b_tap_real;
  logic [TAP_COUNT-1:0][TAP_WIDTH-1:0] bank_b_tap_imag;
  logic [TRIPLE_WIDTH-1:0]             bank_b_triple_real;
  logic [TRIPLE_WIDTH-1:0]             bank_b_triple_imag;

  // precoder
  logic                    map_valid;
  logic [SYMBOL_WIDTH-1:0] map_symbol_i;
  logic [SYMBOL_WIDTH-1:0] map_symbol_q;
  logic                    bank_select;
  logic                    tx_sym_valid;
  logic [SYMBOL_WIDTH-1:0] tx_sym_i;
  logic [SYMBOL_WIDTH-1:0] tx_sym_q;
  logic                    x_bank;
  logic                    x1_bank;
  logic                    symbol_sent;
  logic                    bank_switched;

  thp_tap_bank u_tap_bank_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_a),
    .write_index  (write_index),
    .write_real   (write_real),
    .write_imag   (write_imag),
    .tap_real     (bank_a_tap_real),
    .tap_imag     (bank_a_tap_imag),
    .triple_real  (bank_a_triple_real),
    .triple_imag  (bank_a_triple_imag)
  );

  thp_tap_bank u_tap_bank_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_b),
    .write_index  (write_index),
    .write_real   (write_real),
    .write_imag   (write_imag),
    .tap_real     (bank_b_tap_real),
    .tap_imag     (bank_b_tap_imag),
    .triple_real  (bank_b_triple_real),
    .triple_imag  (bank_b_triple_imag)
  );

  thp_precoder u_precoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .map_valid          (map_valid),
    .map_symbol_i       (map_symbol_i),
    .map_symbol_q       (map_symbol_q),
    .bank_select        (bank_select),
    .bank_a_tap_real    (bank_a_tap_real),
    .bank_a_tap_imag    (bank_a_tap_imag),
    .bank_a_triple_real (bank_a_triple_real),
    .bank_a_triple_imag (bank_a_triple_imag),
    .bank_b_tap_real    (bank_b_tap_real),
    .bank_b_tap_imag    (bank_b_tap_imag),
    .bank_b_triple_real (bank_b_triple_real),
    .bank_b_triple_imag (bank_b_triple_imag),
    .tx_sym_valid       (tx_sym_valid),
    .tx_sym_i           (tx_sym_i),
    .tx_sym_q           (tx_sym_q),
    .x_bank             (x_bank),
    .x1_bank            (x1_bank),
    .symbol_sent        (symbol_sent),
    .bank_switched      (bank_switched)
  );

  real         period;
  int          seed;
  int unsigned random_state;
  int          error_count;
  longint      symbols_checked;
  int          switches_checked;
  int          bank_writes;

  // taps as written, signed, per bank and tap 1..L
  int tap_re [2][1:L];
  int tap_im [2][1:L];

  // past X, newest first, with the taps of the bank each one was produced with
  int x_re [HISTORY];
  int x_im [HISTORY];
  int x_from [HISTORY];
  int x_tap_re [HISTORY][1:L];
  int x_tap_im [HISTORY][1:L];

  // expected outputs after the coming edge
  bit expect_valid;
  int expect_i;
  int expect_q;
  int expect_bank;
  int expect_bank_prev;
  bit expect_switched;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic int wrap_signed(int value, int width);
    int shift = 32 - width;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= 50) $fatal(1, "thp_precoder_unit_tb: too many errors");
  endfunction

  // 256 V - sum of Hk X[n-k], each product with the taps of its own X
  function automatic int direct_sum(int v, bit imag);
    int sum = 256 * v;
    for (int k = 1; k <= L; k++) begin
      int h_re = x_tap_re[k - 1][k];
      int h_im = x_tap_im[k - 1][k];
      sum -= first_tap_product(h_re & 'h3ff, h_im & 'h3ff, x_re[k - 1] & 'h3ff, x_im[k - 1] & 'h3ff, imag);
    end
    return sum;
  endfunction

  function automatic int x_of_sum(int sum);
    return wrap_signed(sum >>> 8, SYMBOL_WIDTH);
  endfunction

  // the V that makes the next X equal the target
  function automatic int v_for_target(int target, bit imag);
    int offset = x_of_sum(direct_sum(0, imag));
    return wrap_signed(target - offset, SYMBOL_WIDTH);
  endfunction

  function automatic void produce(int vi, int vq, int bank);
    int xi = x_of_sum(direct_sum(vi, 1'b0));
    int xq = x_of_sum(direct_sum(vq, 1'b1));
    expect_switched = bank != x_from[0];
    for (int m = HISTORY - 1; m > 0; m--) begin
      x_re[m] = x_re[m - 1];
      x_im[m] = x_im[m - 1];
      x_from[m] = x_from[m - 1];
      for (int k = 1; k <= L; k++) begin
        x_tap_re[m][k] = x_tap_re[m - 1][k];
        x_tap_im[m][k] = x_tap_im[m - 1][k];
      end
    end
    x_re[0] = xi;
    x_im[0] = xq;
    x_from[0] = bank;
    for (int k = 1; k <= L; k++) begin
      x_tap_re[0][k] = tap_re[bank][k];
      x_tap_im[0][k] = tap_im[bank][k];
    end
    expect_valid = 1;
    expect_i = xi;
    expect_q = xq;
    expect_bank_prev = expect_bank;
    expect_bank = bank;
  endfunction

  function automatic bit bank_in_use(int bank);
    return int'(bank_select) == bank || x_from[0] == bank || x_from[1] == bank;
  endfunction

  // outputs after the edge just passed
  task automatic check_outputs();
    int got_i = wrap_signed(int'(tx_sym_i), SYMBOL_WIDTH);
    int got_q = wrap_signed(int'(tx_sym_q), SYMBOL_WIDTH);
    if ($isunknown({tx_sym_valid, tx_sym_i, tx_sym_q, x_bank, x1_bank, symbol_sent, bank_switched})) begin
      fail("unknown outputs");
      return;
    end
    if (tx_sym_valid != expect_valid || symbol_sent != expect_valid) fail($sformatf("tx_sym_valid %0d symbol_sent %0d, expected %0d", tx_sym_valid, symbol_sent, expect_valid));
    if (got_i != expect_i || got_q != expect_q)
      fail($sformatf("X = (%0d, %0d), expected (%0d, %0d), previous X (%0d, %0d)", got_i, got_q, expect_i, expect_q, x_re[1], x_im[1]));
    if (int'(x_bank) != expect_bank || int'(x1_bank) != expect_bank_prev)
      fail($sformatf("x_bank %0d x1_bank %0d, expected %0d %0d", x_bank, x1_bank, expect_bank, expect_bank_prev));
    if (expect_valid && bank_switched != expect_switched) fail($sformatf("bank_switched %0d, expected %0d", bank_switched, expect_switched));
    if (!expect_valid && bank_switched) fail("bank_switched without a symbol");
    if (expect_valid) symbols_checked++;
    if (expect_valid && expect_switched) switches_checked++;
  endtask

  // one cycle: inputs half a cycle before the edge, outputs checked half a cycle after it
  task automatic cycle(bit valid, int vi, int vq, int bank);
    map_valid = valid;
    map_symbol_i = SYMBOL_WIDTH'(vi);
    map_symbol_q = SYMBOL_WIDTH'(vq);
    bank_select = bank[0];
    @(posedge clk);
    expect_valid = 0;
    if (valid) produce(vi, vq, bank);
    @(negedge clk);
    check_outputs();
    write_a = 1'b0;
    write_b = 1'b0;
  endtask

  // write a whole bank, which must not be in use; taps settle, 3H1 one cycle after tap 1
  task automatic write_bank(int bank, int re [1:L], int im [1:L]);
    if (bank_in_use(bank)) fail("unit bench wrote a bank in use");
    bank_writes++;
    for (int k = 1; k <= L; k++) begin
      write_a = bank == 0;
      write_b = bank == 1;
      write_index = 3'(k - 1);
      write_real = TAP_WIDTH'(re[k]);
      write_imag = TAP_WIDTH'(im[k]);
      tap_re[bank][k] = re[k];
      tap_im[bank][k] = im[k];
      cycle(1'b0, int'(random_word()), int'(random_word()), int'(bank_select));
    end
    cycle(1'b0, 0, 0, int'(bank_select));
    cycle(1'b0, 0, 0, int'(bank_select));
  endtask

  // two idle symbols through the other bank free this one
  task automatic free_bank(int bank);
    int other = 1 - bank;
    cycle(1'b1, 0, 0, other);
    cycle(1'b1, 0, 0, other);
  endtask

  // every value of X on both rails right after a symbol produced with the given taps
  task automatic sweep_first_tap(int re [1:L], int im [1:L], bit gaps);
    int order [1024];
    int step = 2 * random_range(1, 511) + 1;
    int start = random_range(0, 1023);
    free_bank(0);
    write_bank(0, re, im);
    for (int n = 0; n < 1024; n++) order[n] = (start + n * step) % 1024;
    for (int n = 0; n < 1024; n++) begin
      int target_i = wrap_signed(order[n], SYMBOL_WIDTH);
      int target_q = wrap_signed(order[(n * 7 + 3) % 1024], SYMBOL_WIDTH);
      int vi = v_for_target(target_i, 1'b0);
      int vq = v_for_target(target_q, 1'b1);
      while (gaps && random_range(0, 3) == 0) cycle(1'b0, int'(random_word()), int'(random_word()), 0);
      cycle(1'b1, vi, vq, 0);
      cycle(1'b1, int'(random_word()), int'(random_word()), 0);
    end
  endtask

  task automatic random_taps(output int re [1:L], output int im [1:L]);
    for (int k = 1; k <= L; k++) begin
      re[k] = random_range(-512, 511);
      im[k] = random_range(-512, 511);
    end
  endtask

  // random symbols with bank switches, including one every cycle, and writes to the idle bank
  task automatic random_run(int count);
    int re [1:L];
    int im [1:L];
    int bank = 0;
    for (int b = 0; b < 2; b++) begin
      free_bank(b);
      random_taps(re, im);
      write_bank(b, re, im);
    end
    for (int n = 0; n < count; n++) begin
      bit valid = random_range(0, 9) != 0;
      if (n % 2000 < 40) bank = n % 2;
      else if (random_range(0, 99) < 3) bank = 1 - bank;
      cycle(valid, int'(random_word()), int'(random_word()), bank);
      if (n % 500 == 499 && !bank_in_use(1 - bank)) begin
        random_taps(re, im);
        write_bank(1 - bank, re, im);
      end
    end
  endtask

  initial begin : main
    int re [1:L];
    int im [1:L];
    int first_taps [3] = '{-512, 128, 509};

    if (!$value$plusargs("period_ns=%f", period)) period = 7.518;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h7f4a_7c15 ^ (32'(seed) * 32'h9e37_79b9);
    error_count = 0;
    symbols_checked = 0;
    switches_checked = 0;
    bank_writes = 0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 1; k <= L; k++) begin
        tap_re[b][k] = 0;
        tap_im[b][k] = 0;
      end
    end
    for (int m = 0; m < HISTORY; m++) begin
      x_re[m] = 0;
      x_im[m] = 0;
      x_from[m] = 0;
      for (int k = 1; k <= L; k++) begin
        x_tap_re[m][k] = 0;
        x_tap_im[m][k] = 0;
      end
    end
    expect_valid = 0;
    expect_i = 0;
    expect_q = 0;
    expect_bank = 0;
    expect_bank_prev = 0;
    expect_switched = 0;

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    write_a = 1'b0;
    write_b = 1'b0;
    write_index = '0;
    write_real = '0;
    write_imag = '0;
    map_valid = 1'b0;
    map_symbol_i = '0;
    map_symbol_q = '0;
    bank_select = 1'b0;
    fork
      forever #(period / 2.0) clk = ~clk;
    join_none

    // A reset low from time 0 gives no falling edge, and gated registers would miss it.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_outputs();

    // tap 1 alone at -2, 0.5 and 1.99, then random complex taps on every tap
    for (int t = 0; t < 3; t++) begin
      for (int k = 1; k <= L; k++) begin
        re[k] = 0;
        im[k] = 0;
      end
      re[1] = first_taps[t];
      sweep_first_tap(re, im, t == 2);
    end
    for (int t = 0; t < 3; t++) begin
      random_taps(re, im);
      sweep_first_tap(re, im, t != 0);
    end

    random_run(20000);

    // outputs hold while idle
    repeat (5) cycle(1'b0, int'(random_word()), int'(random_word()), int'(bank_select));

    if (error_count != 0) $fatal(1, "thp_precoder_unit_tb FAIL: %0d errors in %0d symbols", error_count, symbols_checked);
    $display("thp_precoder_unit_tb PASS: %0d symbols, %0d bank switches, %0d bank loads", symbols_checked, switches_checked, bank_writes);
    $finish;
  end

endmodule
