// Bit-exact untimed reference model of thp_codec
package thp_model_pkg;
  import thp_pkg::*;

  localparam int TX_LATENCY = 3;
  localparam int RX_LATENCY = 265;

  // Survivor slots in the model are indexed by block modulo this, not by
  // SRAM bank. Eight keeps a block's enable and labels alive until its
  // forward read has finished, which five would not.
  localparam int MODEL_SLOTS = 8;

  // number helpers
  function automatic int sign_extend(int value, int width);
    int shift = 32 - width;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic int level_count(int mode);
    return 4 << mode;
  endfunction

  function automatic int uncoded_width(int mode);
    return 2 * mode + 1;
  endfunction

  function automatic int bit_of(int value, int position);
    return (value >> position) & 1;
  endfunction

  function automatic int payload_mask(int mode);
    return (1 << (uncoded_width(mode) + 2)) - 1;
  endfunction

  // trellis encoder
  function automatic void encode(int state, int data, output int label, output int next_state);
    int x1 = bit_of(data, 0);
    int x2 = bit_of(data, 1);
    label = 4 * x2 + 2 * x1 + bit_of(state, 0);
    next_state = 4 * bit_of(state, 0) + 2 * (bit_of(state, 2) ^ x2) + (bit_of(state, 1) ^ x1);
  endfunction

  // mapper
  function automatic void map_point(int mode, int label, int uncoded, output int vi, output int vq);
    int levels = level_count(mode);
    int spacing = 512 / levels;
    int index_mask = levels - 1;
    int z0 = bit_of(label, 0);
    int z1 = bit_of(label, 1);
    int z2 = bit_of(label, 2);
    int index_i;
    int index_q;
    index_i = z1 | bit_of(uncoded, 0) << 1 | bit_of(uncoded, 1) << 2 | bit_of(uncoded, 3) << 3;
    index_q = (z0 ^ z1) | (bit_of(uncoded, 0) ^ z2) << 1 | bit_of(uncoded, 2) << 2 | bit_of(uncoded, 4) << 3;
    index_i &= index_mask;
    index_q &= index_mask;
    vi = (2 * index_i - levels + 1) * spacing;
    vq = (2 * index_q - levels + 1) * spacing;
  endfunction

  function automatic int first_tap_product(int h_re, int h_im, int x_re, int x_im, bit imag);
    int hr = sign_extend(h_re, TAP_WIDTH);
    int hi = sign_extend(h_im, TAP_WIDTH);
    int xr = sign_extend(x_re, SYMBOL_WIDTH);
    int xi = sign_extend(x_im, SYMBOL_WIDTH);
    return imag ? hr * xi + hi * xr : hr * xr - hi * xi;
  endfunction

  // nearest point of each class c = 0..3 on one rail
  function automatic void rail_classes(int mode, int y, output int error[4], output int index[4]);
    int levels = level_count(mode);
    int spacing = 512 / levels;
    int width = 10 - mode;
    for (int c = 0; c < 4; c++) begin
      int q = sign_extend(y, RX_WIDTH) - (2 * c - levels + 1) * spacing;
      error[c] = sign_extend(q, width);
      index[c] = c + 4 * (((q - error[c]) >>> width) & (levels / 4 - 1));
    end
  endfunction

  // branch metrics, best points and tentative decision
  function automatic void front_end(int mode, int yi, int yq,
                                    output int metric[8], output int point[8],
                                    output int best_label, output int error_i, output int error_q,
                                    output int decision_i, output int decision_q);
    int err_i[4], err_q[4], index_i[4], index_q[4];
    int point_mask = (1 << uncoded_width(mode)) - 1;
    int win_i[8], win_q[8];
    rail_classes(mode, yi, err_i, index_i);
    rail_classes(mode, yq, err_q, index_q);

    for (int z = 0; z < 8; z++) begin
      int z0 = bit_of(z, 0);
      int z1 = bit_of(z, 1);
      int z2 = bit_of(z, 2);
      int first_i = z1;
      int first_q = 2 * z2 + (z0 ^ z1);
      int second_i = 2 + z1;
      int second_q = 2 * (1 - z2) + (z0 ^ z1);
      int first_distance = err_i[first_i] * err_i[first_i] + err_q[first_q] * err_q[first_q];
      int second_distance = err_i[second_i] * err_i[second_i] + err_q[second_q] * err_q[second_q];
      int ii, iq;
      if (second_distance < first_distance) begin
        metric[z] = second_distance;
        win_i[z] = second_i;
        win_q[z] = second_q;
      end else begin
        metric[z] = first_distance;
        win_i[z] = first_i;
        win_q[z] = first_q;
      end
      ii = index_i[win_i[z]];
      iq = index_q[win_q[z]];
      point[z] = (bit_of(ii, 1) | bit_of(ii, 2) << 1 | bit_of(iq, 2) << 2 | bit_of(ii, 3) << 3
                  | bit_of(iq, 3) << 4) & point_mask;
    end

    best_label = 0;
    for (int z = 1; z < 8; z++)
      if (metric[z] < metric[best_label]) best_label = z;
    error_i = err_i[win_i[best_label]];
    error_q = err_q[win_q[best_label]];
    decision_i = sign_extend(yi - error_i, RX_WIDTH);
    decision_q = sign_extend(yq - error_q, RX_WIDTH);
  endfunction

  // Modular compare of two 23-bit state metrics, true when a < b
  function automatic bit metric_less(int a, int b);
    return bit_of(a - b, STATE_METRIC_WIDTH - 1) == 1;
  endfunction

  class thp_tx_model;
    local int qam_mode;
    local int encoder_state;
    local int tap_re[2][1:TAP_COUNT];
    local int tap_im[2][1:TAP_COUNT];
    local int history_re[1:TAP_COUNT];
    local int history_im[1:TAP_COUNT];
    local int history_bank[1:TAP_COUNT];
    local int selected;
    local int symbols;
    local int switch_symbol;

    function new();
      reset();
    endfunction

    function void reset();
      qam_mode = 0;
      encoder_state = 0;
      for (int k = 1; k <= TAP_COUNT; k++) begin
        for (int b = 0; b < 2; b++) begin
          tap_re[b][k] = 0;
          tap_im[b][k] = 0;
        end
        history_re[k] = 0;
        history_im[k] = 0;
        history_bank[k] = 0;
      end
      selected = 0;
      symbols = 0;
      switch_symbol = 0;
    endfunction

    function void set_mode(int mode);
      qam_mode = mode;
    endfunction

    function void set_tap(int bank, int k, int re, int im);
      tap_re[bank & 1][k] = sign_extend(re, TAP_WIDTH);
      tap_im[bank & 1][k] = sign_extend(im, TAP_WIDTH);
    endfunction

    function void select_bank(int bank);
      selected = bank & 1;
    endfunction

    // Bank still needed by a product of X or X1, as BANK_A_BUSY and BANK_B_BUSY report it
    function bit bank_in_use(int bank);
      return selected == bank || history_bank[1] == bank || history_bank[TAP_COUNT > 1 ? 2 : 1] == bank;
    endfunction

    function void send(int data, output int xi, output int xq);
      int label, next_state, uncoded, vi, vq;
      int sum_re, sum_im;

      encode(encoder_state, data, label, next_state);
      encoder_state = next_state;
      uncoded = (data >> 2) & ((1 << uncoded_width(qam_mode)) - 1);
      map_point(qam_mode, label, uncoded, vi, vq);

      // Each past X is weighted by the bank that was selected when it was produced
      sum_re = 256 * vi;
      sum_im = 256 * vq;
      for (int k = 1; k <= TAP_COUNT; k++) begin
        int b = history_bank[k];
        sum_re -= tap_re[b][k] * history_re[k] - tap_im[b][k] * history_im[k];
        sum_im -= tap_re[b][k] * history_im[k] + tap_im[b][k] * history_re[k];
      end
      xi = sign_extend(sum_re >>> 8, SYMBOL_WIDTH);
      xq = sign_extend(sum_im >>> 8, SYMBOL_WIDTH);

      if (selected != history_bank[1]) switch_symbol = symbols;
      for (int k = TAP_COUNT; k > 1; k--) begin
        history_re[k] = history_re[k - 1];
        history_im[k] = history_im[k - 1];
        history_bank[k] = history_bank[k - 1];
      end
      history_re[1] = xi;
      history_im[1] = xq;
      history_bank[1] = selected;
      symbols++;
    endfunction

    function int count();
      return symbols;
    endfunction

    function int switch_count();
      return switch_symbol;
    endfunction
  endclass

  class thp_rx_model;
    local int qam_mode;
    local int state_metric[8];
    local int edges;

    // survivor words, block enables and decoded labels
    local bit [63:0] survivor[MODEL_SLOTS][BLOCK_LENGTH];
    local bit block_enable[MODEL_SLOTS];
    local int label[MODEL_SLOTS][BLOCK_LENGTH];

    // LMS updater
    local bit lms_enable;
    local int lms_shift;
    local int lms_counter;
    local int accumulator_i[1:TAP_COUNT];
    local int accumulator_q[1:TAP_COUNT];
    local int decision_i[1:TAP_COUNT];
    local int decision_q[1:TAP_COUNT];

    function new();
      reset();
    endfunction

    function void reset();
      qam_mode = 0;
      edges = 0;
      for (int s = 0; s < 8; s++) state_metric[s] = 0;
      for (int j = 0; j < MODEL_SLOTS; j++) begin
        block_enable[j] = 0;
        for (int a = 0; a < BLOCK_LENGTH; a++) begin
          survivor[j][a] = '0;
          label[j][a] = 0;
        end
      end
      lms_enable = 0;
      lms_shift = 0;
      lms_counter = 0;
      for (int k = 1; k <= TAP_COUNT; k++) begin
        accumulator_i[k] = 0;
        accumulator_q[k] = 0;
        decision_i[k] = 0;
        decision_q[k] = 0;
      end
    endfunction

    function void set_mode(int mode);
      qam_mode = mode;
    endfunction

    // The counter restarts only when the enable goes from 0 to 1
    function void set_lms(bit enable, int mu);
      if (enable && !lms_enable) lms_counter = 0;
      lms_enable = enable;
      lms_shift = mu & 15;
    endfunction

    function void lms_clear();
      lms_counter = 0;
      for (int k = 1; k <= TAP_COUNT; k++) begin
        accumulator_i[k] = 0;
        accumulator_q[k] = 0;
      end
    endfunction

    function int lms_read(int k);
      return {accumulator_q[k][23:8], accumulator_i[k][23:8]};
    endfunction

    // add-compare-select, returns the 16 decision bits
    local function bit [15:0] add_compare_select(input int metric[8]);
      int next_metric[8];
      bit [15:0] decisions;
      decisions = '0;
      for (int s = 0; s < 8; s++) begin
        int a = bit_of(s, 2);
        int b = bit_of(s, 1);
        int c = bit_of(s, 0);
        int best = 0;
        int choice = 0;
        for (int d = 0; d < 4; d++) begin
          int x2 = bit_of(d, 1);
          int x1 = bit_of(d, 0);
          int previous = 4 * (b ^ x2) + 2 * (c ^ x1) + a;
          int candidate = (state_metric[previous] + metric[4 * x2 + 2 * x1 + a])
                          & ((1 << STATE_METRIC_WIDTH) - 1);
          if (d == 0 || metric_less(candidate, best)) begin
            best = candidate;
            choice = d;
          end
        end
        next_metric[s] = best;
        decisions[2 * s +: 2] = 2'(choice);
      end
      state_metric = next_metric;
      return decisions;
    endfunction

    local function void lms_update(int error_i, int error_q, int new_i, int new_q);
      if (lms_enable) begin
        if (lms_counter == TAP_COUNT - 1) begin
          lms_counter = 0;
          for (int k = 1; k <= TAP_COUNT; k++) begin
            int sum_i = sign_extend(error_i * decision_i[k] + error_q * decision_q[k], 23);
            int sum_q = sign_extend(error_q * decision_i[k] - error_i * decision_q[k], 23);
            accumulator_i[k] = sign_extend(accumulator_i[k] + (sum_i >>> lms_shift), LMS_ACC_WIDTH);
            accumulator_q[k] = sign_extend(accumulator_q[k] + (sum_q >>> lms_shift), LMS_ACC_WIDTH);
          end
        end else begin
          lms_counter++;
        end
      end

      for (int k = TAP_COUNT; k > 1; k--) begin
        decision_i[k] = decision_i[k - 1];
        decision_q[k] = decision_q[k - 1];
      end
      decision_i[1] = new_i;
      decision_q[1] = new_q;
    endfunction

    // Walk one block from address 63 down to 0, recording labels if asked
    local function int traceback(int block, int state, bit record);
      int slot = block % MODEL_SLOTS;
      for (int a = BLOCK_LENGTH - 1; a >= 0; a--) begin
        bit [63:0] word = survivor[slot][a];
        if (word[56]) begin
          int x2 = int'(word[2 * state + 1]);
          int x1 = int'(word[2 * state]);
          if (record) label[slot][a] = 4 * x2 + 2 * x1 + bit_of(state, 2);
          state = 4 * (bit_of(state, 1) ^ x2) + 2 * (bit_of(state, 0) ^ x1) + bit_of(state, 2);
        end
      end
      return state;
    endfunction

    local function int best_state();
      int best = 0;
      for (int s = 1; s < 8; s++)
        if (metric_less(state_metric[s], state_metric[best])) best = s;
      return best;
    endfunction

    // merge traceback of a full block, then decode of the block before
    local function void finish_block(int block);
      int state;
      state = traceback(block, best_state(), 1'b0);
      if (block > 0) void'(traceback(block - 1, state, 1'b1));
    endfunction

    // front end, ACS and LMS of one valid symbol, giving its survivor word
    local function bit [63:0] receive_symbol(int yi, int yq);
      int metric[8], point[8];
      int best_label, error_i, error_q, extended_i, extended_q;
      bit [15:0] decisions;
      bit [39:0] points;
      front_end(qam_mode, yi, yq, metric, point, best_label, error_i, error_q, extended_i, extended_q);
      decisions = add_compare_select(metric);
      points = '0;
      for (int z = 0; z < 8; z++) points[5 * z +: 5] = 5'(point[z]);
      lms_update(error_i, error_q, extended_i, extended_q);
      return {7'd0, 1'b1, points, decisions};
    endfunction

    function void step(bit valid, int yi, int yq, bit rx_enable, output bit out_valid, output int out_data);
      int write = edges + 4;
      int write_block = write / BLOCK_LENGTH;
      int write_address = write % BLOCK_LENGTH;
      int read = edges - RX_LATENCY + 4;
      bit [63:0] word;

      // The word is stored at the call of its symbol, six edges before the
      // SRAM write, under its write address k = edges + 4.
      word = valid ? receive_symbol(yi, yq) : 64'd0;
      survivor[write_block % MODEL_SLOTS][write_address] = word;

      // The enable that takes a block's first word decides whether the
      // block is output.
      if (write_address == 0)
        block_enable[write_block % MODEL_SLOTS] = rx_enable;

      if (write_address == BLOCK_LENGTH - 1) finish_block(write_block);

      // forward read
      out_valid = 1'b0;
      out_data = 0;
      if (read >= 0) begin
        int slot = (read / BLOCK_LENGTH) % MODEL_SLOTS;
        int address = read % BLOCK_LENGTH;
        bit [63:0] stored = survivor[slot][address];
        if (block_enable[slot] && stored[56]) begin
          int z = label[slot][address];
          int u = int'(stored[16 + 5 * z +: 5]);
          out_valid = 1'b1;
          out_data = u << 2 | bit_of(z, 2) << 1 | bit_of(z, 1);
        end
      end

      edges++;
    endfunction

    function int step_count();
      return edges;
    endfunction
  endclass

endpackage
