`timescale 1ns/1ps

// Self-checking top-level testbench of thp_codec
module thp_codec_tb;
  import thp_pkg::*;
  import thp_model_pkg::*;

  localparam int L = TAP_COUNT;
  localparam int TX_PIPE = 3;
  localparam int RX_PIPE = 265;
  localparam int RX_IDLE = RX_IDLE_CYCLES;
  localparam int LMS_SETTLE = 40;
  localparam real CTL_DRIVE = 5.0;
  localparam real SYM_RESET_LOW = 200.0;
  localparam real CTL_RESET_LOW = 80.0;
  localparam logic [31:0] ID_EXPECTED = {16'h5448, 8'h01, 8'(TAP_COUNT)};

  // traffic patterns
  localparam int PATTERN_OFF = 0;
  localparam int PATTERN_FULL = 1;
  localparam int PATTERN_ALTERNATE = 2;
  localparam int PATTERN_QUARTER = 3;
  localparam int PATTERN_RANDOM = 4;
  localparam int PATTERN_GAP64 = 5;
  localparam int PATTERN_BURSTS = 6;

  // receive input sources
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_LOOPBACK = 1;
  localparam int SOURCE_FAR_END = 2;

  // output check phases around a symbol reset
  localparam int PHASE_RUN = 0;
  localparam int PHASE_EITHER = 1;
  localparam int PHASE_RESET = 2;
  localparam int PHASE_SKIP = 3;

  // transmit model events
  localparam int EVENT_MODE = 0;
  localparam int EVENT_TAP = 1;
  localparam int EVENT_SELECT = 2;
  localparam int EVENT_SEND = 3;

  // receive model events
  localparam int RX_STEP = 0;
  localparam int RX_MODE = 1;
  localparam int RX_LMS = 2;
  localparam int RX_CLEAR = 3;

  // banks of X and X1 as the bench knows them, besides 0 (A) and 1 (B)
  localparam int X_BANK_RESET = 2;
  localparam int X_BANK_UNKNOWN = 3;

  typedef struct {
    int op;
    int value;
    int index;
    int re;
    int im;
  } tx_event_t;

  typedef struct {
    int data;
    int xi;
    int xq;
  } tx_record_t;

  typedef struct {
    int     op;
    longint edge_index;
    bit     valid;
    int     yi;
    int     yq;
    bit     enable;
    bit     window;
    int     value;
    int     shift;
  } rx_event_t;

  typedef struct {
    longint edge_index;
    bit     valid;
    int     data;
  } rx_seen_t;

  // ports
  logic        sym_clk;
  logic        ctl_clk;
  logic        sym_rst_n;
  logic        ctl_rst_n;
  logic        tx_pld_valid;
  logic [6:0]  tx_pld_data;
  logic        rx_pld_valid;
  logic [6:0]  rx_pld_data;
  logic        tx_sym_valid;
  logic [9:0]  tx_sym_i;
  logic [9:0]  tx_sym_q;
  logic        rx_sym_valid;
  logic [11:0] rx_sym_i;
  logic [11:0] rx_sym_q;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  thp_codec dut (
    .sym_clk      (sym_clk),
    .ctl_clk      (ctl_clk),
    .sym_rst_n    (sym_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .tx_pld_valid (tx_pld_valid),
    .tx_pld_data  (tx_pld_data),
    .rx_pld_valid (rx_pld_valid),
    .rx_pld_data  (rx_pld_data),
    .tx_sym_valid (tx_sym_valid),
    .tx_sym_i     (tx_sym_i),
    .tx_sym_q     (tx_sym_q),
    .rx_sym_valid (rx_sym_valid),
    .rx_sym_i     (rx_sym_i),
    .rx_sym_q     (rx_sym_q),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string       test_name;
  int          seed;
  real         period;
  real         ctl_period;
  real         ctl_phase;
  real         watchdog_ns;
  int unsigned random_state;
  int          error_count;
  string       first_error;
  bit          monitors_on;
  bit          outputs_checked;

  // clock bookkeeping
  real    ctl_edge_time;
  real    ctl_drive_time;
  longint ctl_edges;
  int     ctl_high_edges;
  int     ctl_reset_count;
  real    sym_release_time;
  real    ctl_release_time;

  // symbol domain bookkeeping
  longint sym_edge;
  int     sym_high_edges;
  int     sym_clock_hold;
  bit     sym_episode;
  bit     models_running;
  real    sym_deadline;
  longint e_edge;
  real    e_time;
  bit     tx_reset_seen;
  bit     rx_reset_seen;

  // what the bench drives for the next edge
  bit tx_drive_valid;
  int tx_drive_data;
  bit rx_drive_valid;
  int rx_drive_i;
  int rx_drive_q;
  int rx_drive_payload;

  // transmit words by input edge
  longint tx_slot_edge [8];
  bit     tx_slot_valid [8];
  int     tx_slot_data [8];
  int     tx_slot_take [8];

  // enables as the bench knows them: 0, 1, or 2 while a write changes them
  int tx_enable_state;
  int rx_enable_state;
  int tx_enable_before;
  bit tx_enable_dropped;
  bit tx_enable_taken;

  // models
  thp_tx_model tx_model;
  thp_tx_model far_model;
  thp_rx_model rx_model;
  tx_event_t   tx_log[$];
  int          tx_select;
  int          x_bank_now;
  int          x_bank_prev;
  longint      x_count;
  int          tx_last_i;
  int          tx_last_q;

  // deferred transmit checking across an APPLY
  bit         tx_defer;
  tx_record_t tx_pending[$];
  int         switch_banks[$];
  longint     switch_lows[$];
  longint     switch_highs[$];
  bit         switch_known;
  longint     switch_value;

  // receive model log since E, and deferred checking across an RX_EN change in traffic
  rx_event_t rx_log[$];
  bit        rx_defer;
  bit        rx_window;
  int        rx_enable_old;
  int        rx_enable_new;
  longint    rx_window_first;
  longint    rx_window_last;
  longint    rx_defer_start;
  rx_seen_t  rx_seen[$];
  longint    rx_queue_from;

  // receive expectations
  bit     rx_expect_valid;
  int     rx_expect_data;
  int     rx_payloads[$];
  longint rx_input_edges[$];
  longint last_rx_in_edge;
  bit     payload_compare;
  int     payload_mismatches;

  // latency and rate
  longint tx_input_edges[$];
  bit     tx_latency_ok;
  int     tx_latency_max;
  int     rx_latency_max;
  longint tx_out_count;
  longint rx_out_count;
  real    tx_first_time;
  real    tx_last_time;
  real    rx_first_time;
  real    rx_last_time;
  int     rx_input_peak;

  // channel from the transmit symbols to the receive input
  int channel_re [1:L];
  int channel_im [1:L];
  int channel_history_i [1:L];
  int channel_history_q [1:L];
  int channel_noise;
  bit far_ties;

  // traffic generators, index 0 transmit and 1 receive
  int traffic_pattern [2];
  int traffic_density [2];
  int traffic_left [2];
  int traffic_phase [2];
  int traffic_burst [2];
  int traffic_gap [2];
  int rx_source;
  bit loopback_valid;
  int loopback_i;
  int loopback_q;
  int loopback_payload;

  // register shadow
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_mode;
  logic [31:0] shadow_bank;
  logic [31:0] shadow_step;
  bit          shadow_mode_refused;
  bit          shadow_tap_refused;
  int          shadow_tap_re [2][L];
  int          shadow_tap_im [2][L];
  bit          shadow_tap_uncertain [2][L];
  int          shadow_tap_other_re [2][L];
  int          shadow_tap_other_im [2][L];

  // planned taps per bank, signed
  int plan_re [2][1:L];
  int plan_im [2][1:L];

  // register transfer in progress
  bit          transfer_active;
  bit          transfer_write;
  logic [7:0]  transfer_address;
  logic [31:0] transfer_data;
  logic [31:0] transfer_ones;
  logic [31:0] transfer_zeros;
  logic [31:0] transfer_known;
  longint      transfer_lowest;
  longint      transfer_highest;
  bit          transfer_range_known;
  bit          transfer_outcomes [3];
  longint      transfer_start_count;
  longint      transfer_start_edge;
  int          request_serial;
  int          acknowledged_serial;
  longint      request_edge;
  bit          ack_previous;
  real         ack_time;
  int          last_transfer_cycles;
  int          normal_transfer_cycles;
  real         sym_reset_after_ack;
  int          sym_resets_started;
  logic [31:0] last_read;

  // requests to the register agent
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } command_t;
  int          transfers_acked;
  int          transfers_aborted;
  int          acks_across_reset;
  command_t    commands[$];
  event        command_posted;
  int          command_issued;
  int          command_done;
  logic [31:0] command_rdata;
  bit          command_acked;

  // ---------------------------------------------------------------------------
  // numbers, random values and messages

  function automatic int wrap_signed(int value, int width);
    int shift = 32 - width;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic int mode_mask(int mode);
    case (mode)
      0: return 'h07;
      1: return 'h1f;
      default: return 'h7f;
    endcase
  endfunction

  function automatic int mode_bits(int mode);
    case (mode)
      0: return 3;
      1: return 5;
      default: return 7;
    endcase
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void restart_random(int stream);
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9) ^ (32'(stream) * 32'h85eb_ca6b);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic real floor_mod(real value, real modulus);
    return value - modulus * $floor(value / modulus);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == 1) first_error = message;
    if (error_count >= 60) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void bench_fail(string message);
    fail({"bench rule: ", message});
  endfunction

  function automatic void abort_run(string message);
    fail(message);
    $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%0.0f ns: %s", $realtime, message);
  endfunction

  function automatic bit is_tap_address(logic [7:0] addr, output int bank, output int index);
    bank = (addr[7:4] == 4'h2) ? 1 : 0;
    index = int'(addr[3:0]);
    return (addr[7:4] == 4'h1 || addr[7:4] == 4'h2) && index < L;
  endfunction

  function automatic logic [7:0] tap_address(int bank, int index);
    return (bank == 1 ? ADDR_TAP_B : ADDR_TAP_A) + 8'(index);
  endfunction

  function automatic logic [31:0] tap_word(int re, int im);
    return {6'b0, 10'(im), 6'b0, 10'(re)};
  endfunction

  // ---------------------------------------------------------------------------
  // clocks

  // A held clock stays low for whole periods, so later edges keep their times.
  task automatic run_sym_clock();
    forever begin
      #(period / 2.0);
      if (!sym_clk && sym_clock_hold > 0) begin
        sym_clock_hold--;
        #(period / 2.0);
      end else begin
        sym_clk = ~sym_clk;
      end
    end
  endtask

  task automatic run_ctl_clock();
    #(ctl_phase);
    forever begin
      ctl_edge_time = $realtime;
      ctl_clk = 1'b1;
      #(ctl_period / 2.0);
      ctl_clk = 1'b0;
      #(ctl_period / 2.0);
    end
  endtask

  // ctl_clk runs at 20 ns unless its edges would then take more than 64 cycles to fall in every
  // sixteenth of the sym_clk period, as they do near a ratio of small whole numbers (20 / 6.666
  // is 3.0003, 20 / 6.0 is 3.3333). It then takes the nearest period within 0.5% of 20 ns, in
  // steps of 2 ps, that does, trying the longer or the shorter side first by the seed.
  function automatic real pick_ctl_period();
    int sym_ps = 2 * int'(period * 500.0);
    for (int step = 0; step <= 50; step++) begin
      for (int side = 0; side < 2; side++) begin
        int ctl_ps = 20000 + ((side == seed % 2) ? 2 : -2) * step;
        if (phases_spread(ctl_ps, sym_ps, 64, 16)) return real'(ctl_ps) / 1000.0;
      end
    end
    abort_run($sformatf("no ctl_clk period within 0.5%% of 20 ns sweeps the sym_clk period of %0.3f ns", period));
    return 20.0;
  endfunction

  // whether the first edges of one clock fall in every part of the other's period
  function automatic bit phases_spread(int ctl_ps, int sym_ps, int edges, int parts);
    int phases[$];
    for (int n = 0; n < edges; n++) phases.push_back(int'((longint'(n) * ctl_ps) % sym_ps));
    phases.sort();
    phases.push_back(phases[0] + sym_ps);
    for (int i = 1; i < phases.size(); i++)
      if ((phases[i] - phases[i - 1]) * parts >= sym_ps) return 0;
    return 1;
  endfunction

  // sym_clk edges in a number of ctl_clk cycles, rounded up
  function automatic int ctl_cycles_in_edges(int cycles);
    return int'($ceil(real'(cycles) * ctl_period / period));
  endfunction

  always @(posedge ctl_clk) begin
    ctl_edges++;
    if (ctl_rst_n === 1'b1) begin
      if (ctl_high_edges < 1000) ctl_high_edges++;
    end else begin
      ctl_high_edges = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // transmit model with a replayable log

  function automatic void tx_apply(thp_tx_model model, tx_event_t event_item, output int xi, output int xq);
    xi = 0;
    xq = 0;
    case (event_item.op)
      EVENT_MODE: model.set_mode(event_item.value);
      EVENT_TAP: model.set_tap(event_item.value, event_item.index, event_item.re, event_item.im);
      EVENT_SELECT: model.select_bank(event_item.value);
      default: model.send(event_item.value, xi, xq);
    endcase
  endfunction

  function automatic tx_event_t make_event(int op, int value, int index, int re, int im);
    tx_event_t event_item;
    event_item.op = op;
    event_item.value = value;
    event_item.index = index;
    event_item.re = re;
    event_item.im = im;
    return event_item;
  endfunction

  function automatic void tx_record(tx_event_t event_item, output int xi, output int xq);
    tx_log.push_back(event_item);
    tx_apply(tx_model, event_item, xi, xq);
    if (event_item.op == EVENT_SELECT) tx_select = event_item.value;
    if (event_item.op == EVENT_SEND) begin
      x_bank_prev = x_bank_now;
      x_bank_now = tx_select;
    end
  endfunction

  function automatic void tx_config(int op, int value, int index, int re, int im);
    int xi;
    int xq;
    tx_record(make_event(op, value, index, re, im), xi, xq);
  endfunction

  function automatic thp_tx_model tx_replay();
    thp_tx_model model = new();
    int xi;
    int xq;
    foreach (tx_log[i]) tx_apply(model, tx_log[i], xi, xq);
    return model;
  endfunction

  // Find where the deferred switches took effect. The last one is pinned by SWITCH_COUNT;
  // an earlier one may only be known to lie inside its APPLY transfer.
  function automatic void tx_resolve(longint pinned);
    int count = switch_banks.size();
    int ranged = -1;
    longint low = 0;
    longint high = 0;

    if (count > 0) begin
      if (pinned < switch_lows[count - 1] || pinned > switch_highs[count - 1])
        fail($sformatf("SWITCH_COUNT %0d outside the APPLY transfer, where %0d to %0d symbols had been sent",
                       pinned, switch_lows[count - 1], switch_highs[count - 1]));
      switch_lows[count - 1] = pinned;
      switch_highs[count - 1] = pinned;
    end
    for (int j = 0; j < count; j++) begin
      if (switch_lows[j] != switch_highs[j]) begin
        if (ranged >= 0) bench_fail("two unpinned bank switches");
        ranged = j;
        low = switch_lows[j];
        high = switch_highs[j];
      end
    end

    for (longint candidate = low; candidate <= high; candidate++) begin
      thp_tx_model model = tx_replay();
      tx_event_t added[$];
      int select = tx_select;
      int bank_now = x_bank_now;
      int bank_prev = x_bank_prev;
      bit match = 1;
      int next = 0;
      int xi;
      int xq;

      foreach (tx_pending[p]) begin
        while (next < count && (next == ranged ? candidate : switch_lows[next]) <= longint'(model.count())) begin
          added.push_back(make_event(EVENT_SELECT, switch_banks[next], 0, 0, 0));
          model.select_bank(switch_banks[next]);
          select = switch_banks[next];
          next++;
        end
        added.push_back(make_event(EVENT_SEND, tx_pending[p].data, 0, 0, 0));
        model.send(tx_pending[p].data, xi, xq);
        bank_prev = bank_now;
        bank_now = select;
        if (xi != tx_pending[p].xi || xq != tx_pending[p].xq) begin
          match = 0;
          break;
        end
      end

      if (match) begin
        while (next < count) begin
          added.push_back(make_event(EVENT_SELECT, switch_banks[next], 0, 0, 0));
          model.select_bank(switch_banks[next]);
          select = switch_banks[next];
          next++;
        end
        tx_model = model;
        foreach (added[i]) tx_log.push_back(added[i]);
        tx_select = select;
        x_bank_now = bank_now;
        x_bank_prev = bank_prev;
        if (count > 0 && longint'(model.switch_count()) != pinned)
          fail($sformatf("SWITCH_COUNT %0d, model places the switch at %0d", pinned, model.switch_count()));
        switch_value = model.switch_count();
        switch_known = 1;
        tx_pending.delete();
        switch_banks.delete();
        switch_lows.delete();
        switch_highs.delete();
        tx_defer = 0;
        return;
      end
    end

    abort_run($sformatf("no bank switch position reproduces the %0d transmit symbols sent across APPLY",
                        tx_pending.size()));
  endfunction

  // ---------------------------------------------------------------------------
  // receive model with a replayable log

  function automatic void rx_apply(thp_rx_model model, rx_event_t event_item, bit valid, bit enable,
                                   output bit out_valid, output int out_data);
    out_valid = 0;
    out_data = 0;
    case (event_item.op)
      RX_MODE: model.set_mode(event_item.value);
      RX_LMS: model.set_lms(event_item.value[0], event_item.shift);
      RX_CLEAR: model.lms_clear();
      default: model.step(valid, event_item.yi, event_item.yq, enable, out_valid, out_data);
    endcase
  endfunction

  function automatic void rx_config(int op, int value, int shift);
    rx_event_t event_item;
    bit out_valid;
    int out_data;
    event_item.op = op;
    event_item.edge_index = sym_edge;
    event_item.valid = 0;
    event_item.yi = 0;
    event_item.yq = 0;
    event_item.enable = 0;
    event_item.window = 0;
    event_item.value = value;
    event_item.shift = shift;
    rx_log.push_back(event_item);
    rx_apply(rx_model, event_item, 1'b0, 1'b0, out_valid, out_data);
  endfunction

  // Replay the receive model with RX_EN changing at each edge the CTRL write could have
  // reached the register file, and keep the one that gives every output the DUT gave.
  function automatic void rx_resolve();
    for (longint candidate = rx_window_first; candidate <= rx_window_last + 1; candidate++) begin
      thp_rx_model model = new();
      bit match = 1;
      int seen = 0;
      bit last_valid = 0;
      int last_data = 0;
      foreach (rx_log[i]) begin
        bit enable = rx_log[i].enable;
        bit out_valid;
        int out_data;
        if (rx_log[i].window) enable = (rx_log[i].edge_index < candidate) ? 1'(rx_enable_old) : 1'(rx_enable_new);
        rx_apply(model, rx_log[i], rx_log[i].valid && enable, enable, out_valid, out_data);
        if (rx_log[i].op == RX_STEP) begin
          last_valid = out_valid;
          last_data = out_data;
          if (rx_log[i].edge_index >= rx_defer_start && seen < rx_seen.size()) begin
            if (rx_seen[seen].edge_index != rx_log[i].edge_index)
              bench_fail("receive log out of step with the recorded outputs");
            if (rx_seen[seen].valid != out_valid || (out_valid && rx_seen[seen].data != out_data)) begin
              match = 0;
              break;
            end
            seen++;
          end
        end
      end
      if (match) begin
        // words taken before a disable, and from 128 cycles after an enable, must all come out
        longint first = (rx_enable_new == 0) ? rx_defer_start : rx_window_last + 128;
        longint last = (rx_enable_new == 0) ? candidate - 1 : sym_edge - RX_PIPE;
        int taken = 0;
        int delivered = 0;
        foreach (rx_log[i])
          if (rx_log[i].op == RX_STEP && rx_log[i].valid && rx_log[i].edge_index >= first && rx_log[i].edge_index <= last
              && (rx_log[i].edge_index < candidate ? rx_enable_old : rx_enable_new) == 1) taken++;
        foreach (rx_seen[i])
          if (rx_seen[i].valid && rx_seen[i].edge_index - RX_PIPE >= first && rx_seen[i].edge_index - RX_PIPE <= last)
            delivered++;
        note($sformatf("RX_EN to %0d took effect at edge %0d of %0d to %0d, block phase %0d, %0d of %0d words checked came out",
                       rx_enable_new, candidate - e_edge, rx_window_first - e_edge, rx_window_last - e_edge,
                       (candidate - e_edge + 4) % BLOCK_LENGTH, delivered, taken));
        if (delivered != taken) fail($sformatf("%0d receive words taken around the RX_EN change never came out", taken - delivered));
        rx_model = model;
        rx_expect_valid = last_valid;
        rx_expect_data = last_data;
        foreach (rx_log[i]) begin
          if (rx_log[i].window) begin
            rx_log[i].enable = (rx_log[i].edge_index < candidate) ? 1'(rx_enable_old) : 1'(rx_enable_new);
            rx_log[i].window = 0;
          end
        end
        foreach (rx_log[i]) if (rx_log[i].op == RX_STEP && rx_log[i].valid && rx_log[i].enable) last_rx_in_edge = rx_log[i].edge_index;
        // words taken before now are checked by the model alone
        rx_seen.delete();
        rx_payloads.delete();
        rx_input_edges.delete();
        rx_queue_from = sym_edge + RX_PIPE + 1;
        rx_defer = 0;
        return;
      end
    end
    fail($sformatf("no edge of the CTRL write that set RX_EN to %0d reproduces the %0d receive outputs recorded since",
                   rx_enable_new, rx_seen.size()));
    abort_run("receive model cannot follow the design");
  endfunction

  // ---------------------------------------------------------------------------
  // channel

  function automatic void channel_clear();
    for (int k = 1; k <= L; k++) begin
      channel_history_i[k] = 0;
      channel_history_q[k] = 0;
    end
  endfunction

  function automatic void channel_from_plan(int bank, int residual_re1);
    for (int k = 1; k <= L; k++) begin
      channel_re[k] = plan_re[bank][k];
      channel_im[k] = plan_im[bank][k];
    end
    channel_re[1] += residual_re1;
    channel_clear();
  endfunction

  // y = X[n] + sum Hk X[n-k], rounded half up to the symbol scale, plus noise, wrapped to 12 bits
  function automatic void channel(int xi, int xq, output int yi, output int yq);
    longint sum_i = 256 * longint'(xi);
    longint sum_q = 256 * longint'(xq);
    for (int k = 1; k <= L; k++) begin
      sum_i += longint'(channel_re[k] * channel_history_i[k] - channel_im[k] * channel_history_q[k]);
      sum_q += longint'(channel_re[k] * channel_history_q[k] + channel_im[k] * channel_history_i[k]);
    end
    yi = int'((sum_i + 128) >>> 8);
    yq = int'((sum_q + 128) >>> 8);
    if (channel_noise > 0) begin
      yi += random_range(-channel_noise, channel_noise);
      yq += random_range(-channel_noise, channel_noise);
    end
    if (yi > rx_input_peak) rx_input_peak = yi;
    if (-yi > rx_input_peak) rx_input_peak = -yi;
    if (yq > rx_input_peak) rx_input_peak = yq;
    if (-yq > rx_input_peak) rx_input_peak = -yq;
    yi = wrap_signed(yi, 12);
    yq = wrap_signed(yq, 12);
    for (int k = L; k > 1; k--) begin
      channel_history_i[k] = channel_history_i[k - 1];
      channel_history_q[k] = channel_history_q[k - 1];
    end
    channel_history_i[1] = xi;
    channel_history_q[1] = xq;
  endfunction

  // ---------------------------------------------------------------------------
  // predictions

  function automatic int reset_phase();
    if (!outputs_checked) return PHASE_SKIP;
    if (!sym_episode) return PHASE_RUN;
    if ($realtime < sym_deadline) return models_running ? PHASE_EITHER : PHASE_SKIP;
    return PHASE_RESET;
  endfunction

  function automatic int tx_slot(longint edge_index);
    return int'(((edge_index % 8) + 8) % 8);
  endfunction

  // a valid word before the X register: 0, 1 or 2 for unknown
  function automatic int tx_active_state();
    int state = 0;
    for (int back = 0; back < TX_PIPE; back++) begin
      int slot = tx_slot(sym_edge - back);
      if (tx_slot_edge[slot] == sym_edge - back && tx_slot_valid[slot]) begin
        if (tx_slot_take[slot] == 1) return 1;
        if (tx_slot_take[slot] == 2) state = 2;
      end
    end
    return state;
  endfunction

  function automatic int rx_active_state();
    return (sym_edge - last_rx_in_edge < RX_IDLE) ? 1 : 0;
  endfunction

  function automatic bit tx_traffic_on();
    return traffic_pattern[0] != PATTERN_OFF && traffic_left[0] != 0;
  endfunction

  function automatic int bank_busy(int bank);
    if (tx_defer) return 2;
    if (int'(shadow_bank[0]) == bank) return 1;
    if (x_bank_now == bank || x_bank_prev == bank) return 1;
    if (x_bank_now == X_BANK_UNKNOWN || x_bank_prev == X_BANK_UNKNOWN) return 2;
    if (bank == 0 && (x_bank_now == X_BANK_RESET || x_bank_prev == X_BANK_RESET)) return 2;
    return 0;
  endfunction

  function automatic void predict_status(output logic [31:0] value, output logic [31:0] known);
    int state;
    value = '0;
    known = '1;
    state = tx_active_state();
    if (state == 1) value[0] = 1'b1;
    if (state == 2) known[0] = 1'b0;
    value[1] = 1'(rx_active_state());
    for (int bank = 0; bank < 2; bank++) begin
      state = bank_busy(bank);
      if (state == 1) value[2 + bank] = 1'b1;
      if (state == 2) known[2 + bank] = 1'b0;
    end
    value[8] = shadow_mode_refused;
    value[9] = shadow_tap_refused;
  endfunction

  function automatic void predict_register(logic [7:0] addr, output logic [31:0] value, output logic [31:0] known);
    int bank;
    int index;
    value = '0;
    known = '1;
    if (is_tap_address(addr, bank, index)) begin
      value = tap_word(shadow_tap_re[bank][index], shadow_tap_im[bank][index]);
      if (shadow_tap_uncertain[bank][index]) known = '0;
    end else if (addr >= ADDR_LMS_EST && addr < ADDR_LMS_EST + 8'(L)) begin
      value = rx_model.lms_read(int'(addr - ADDR_LMS_EST) + 1);
      if (sym_edge - last_rx_in_edge < LMS_SETTLE) known = '0;
    end else begin
      case (addr)
        ADDR_ID: value = ID_EXPECTED;
        ADDR_CTRL: value = shadow_ctrl;
        ADDR_MODE: value = shadow_mode;
        ADDR_BANK: value = shadow_bank;
        ADDR_STATUS: predict_status(value, known);
        ADDR_SWITCH_COUNT: begin
          value = 32'(switch_value);
          if (tx_defer || !switch_known) known = '0;
        end
        ADDR_TX_COUNT: value = 32'(x_count);
        ADDR_LMS_CTRL: value = shadow_step;
        default: value = '0;
      endcase
    end
  endfunction

  // outcome of a write: 0 carried out, 1 refused, 2 unknown
  function automatic int predict_refusal(logic [7:0] addr, logic [31:0] data);
    int bank;
    int index;
    if (addr == ADDR_MODE) begin
      int tx_state = tx_active_state();
      int rx_state = rx_active_state();
      if (data[1:0] == 2'd3 || shadow_ctrl[1:0] != 2'b00) return 1;
      if (tx_state == 1 || rx_state == 1) return 1;
      if (tx_state == 2) return 2;
      return 0;
    end
    if (is_tap_address(addr, bank, index)) return bank_busy(bank);
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // symbol clock: input edge

  always @(posedge sym_clk) on_sym_edge();

  function automatic void start_after_reset();
    if (tx_defer) bench_fail("symbol reset while a bank switch is deferred");
    sym_episode = 0;
    models_running = 1;
    e_edge = sym_edge;
    e_time = $realtime;

    // transmit
    tx_model.reset();
    tx_log.delete();
    tx_select = 0;
    x_bank_now = X_BANK_RESET;
    x_bank_prev = X_BANK_RESET;
    x_count = 0;
    tx_last_i = 0;
    tx_last_q = 0;
    for (int s = 0; s < 8; s++) tx_slot_valid[s] = 0;
    tx_input_edges.delete();
    switch_known = 1;
    switch_value = 0;

    // receive
    if (rx_defer) bench_fail("symbol reset while a receive enable change is deferred");
    rx_model.reset();
    rx_log.delete();
    rx_payloads.delete();
    rx_input_edges.delete();
    last_rx_in_edge = sym_edge - 100000;
    rx_expect_valid = 0;
    rx_expect_data = 0;
    loopback_valid = 0;
    if (rx_source == SOURCE_LOOPBACK) channel_clear();

    // registers
    shadow_ctrl = '0;
    shadow_mode = '0;
    shadow_bank = '0;
    shadow_step = '0;
    shadow_mode_refused = 0;
    shadow_tap_refused = 0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < L; k++) begin
        shadow_tap_re[b][k] = 0;
        shadow_tap_im[b][k] = 0;
        shadow_tap_uncertain[b][k] = 0;
      end
    end

    // A CTRL write still pending is carried out again after the reset.
    tx_enable_state = 0;
    rx_enable_state = 0;
    if (transfer_active && transfer_write && transfer_address == ADDR_CTRL) begin
      if (transfer_data[0]) begin
        tx_enable_state = 2;
        tx_enable_before = 0;
        tx_enable_dropped = 0;
        tx_enable_taken = 0;
      end
      if (transfer_data[1]) rx_enable_state = 2;
    end
    if (transfer_active) transfer_restart();
  endfunction

  function automatic void on_sym_edge();
    int slot;
    bit taken;
    bit out_valid;
    int out_data;

    sym_edge++;

    // E is the third edge with sym_rst_n high, or the first in scan mode,
    // where the reset synchronizers pass the pin straight through
    if (sym_rst_n !== 1'b1) begin
      sym_high_edges = 0;
    end else if (sym_high_edges < 3) begin
      sym_high_edges++;
      if (sym_high_edges == ((scan_mode === 1'b1) ? 1 : 3)) start_after_reset();
    end

    // transmit word at the input register
    slot = tx_slot(sym_edge);
    tx_slot_edge[slot] = sym_edge;
    tx_slot_valid[slot] = tx_drive_valid;
    tx_slot_data[slot] = tx_drive_data;
    tx_slot_take[slot] = 0;
    if (tx_drive_valid) begin
      if (sym_episode) tx_slot_take[slot] = (tx_enable_state == 0) ? 0 : 2;
      else tx_slot_take[slot] = tx_enable_state;
      if (tx_slot_take[slot] == 1) tx_input_edges.push_back(sym_edge);
      if (tx_slot_take[slot] == 2) tx_latency_ok = 0;
    end

    // receive input register and model
    if (models_running) begin
      rx_event_t event_item;
      bit enable = rx_window ? 1'(rx_enable_old) : (rx_enable_state == 1);
      if (rx_drive_valid && rx_enable_state == 2 && !rx_window) bench_fail("receive traffic while the receive enable changes");
      taken = rx_drive_valid && enable;
      event_item.op = RX_STEP;
      event_item.edge_index = sym_edge;
      event_item.valid = rx_drive_valid;
      event_item.yi = rx_drive_i;
      event_item.yq = rx_drive_q;
      event_item.enable = enable;
      event_item.window = rx_window;
      event_item.value = 0;
      event_item.shift = 0;
      rx_log.push_back(event_item);
      rx_apply(rx_model, event_item, taken, enable, out_valid, out_data);
      rx_expect_valid = out_valid;
      rx_expect_data = out_data;
      if (taken || (rx_window && rx_drive_valid && rx_enable_new == 1)) last_rx_in_edge = sym_edge;
      if (taken && !rx_defer) begin
        if (!sym_episode) begin
          rx_payloads.push_back(rx_drive_payload);
          rx_input_edges.push_back(sym_edge);
        end
      end
    end

    if (transfer_active) transfer_sample();
  endfunction

  // ---------------------------------------------------------------------------
  // symbol clock: output checks and input drive, half a cycle after the edge

  always @(negedge sym_clk) begin
    check_tx();
    check_rx();
    drive_inputs();
  end

  function automatic void note_enable_outcome(bit taken);
    if (taken) begin
      if (tx_enable_before == 0 && tx_enable_dropped && tx_enable_taken == 0) tx_enable_taken = 1;
      else if (tx_enable_before == 1 && tx_enable_dropped) fail("a word was taken after an earlier one was dropped while TX_EN fell");
      tx_enable_taken = 1;
    end else begin
      if (tx_enable_before == 0 && tx_enable_taken) fail("a word was dropped after an earlier one was taken while TX_EN rose");
      tx_enable_dropped = 1;
    end
  endfunction

  function automatic void tx_output(int data, int xi, int xq);
    int expect_i;
    int expect_q;
    int latency;
    int yi;
    int yq;

    if (tx_defer) begin
      tx_record_t record;
      record.data = data;
      record.xi = xi;
      record.xq = xq;
      tx_pending.push_back(record);
      tx_last_i = xi;
      tx_last_q = xq;
    end else begin
      tx_record(make_event(EVENT_SEND, data, 0, 0, 0), expect_i, expect_q);
      if (expect_i != xi || expect_q != xq)
        fail($sformatf("transmit symbol %0d of word 0x%02x: got (%0d, %0d), model (%0d, %0d)",
                       x_count, data, xi, xq, expect_i, expect_q));
      tx_last_i = xi;
      tx_last_q = xq;
      switch_value = tx_model.switch_count();
    end
    x_count++;

    if (tx_latency_ok && tx_input_edges.size() > 0) begin
      latency = int'(sym_edge - tx_input_edges.pop_front());
      if (latency > tx_latency_max) tx_latency_max = latency;
      if (latency != TX_PIPE) fail($sformatf("transmit latency %0d cycles", latency));
    end
    if (tx_out_count == 0) tx_first_time = $realtime;
    tx_last_time = $realtime;
    tx_out_count++;

    if (rx_source == SOURCE_LOOPBACK) begin
      channel(xi, xq, yi, yq);
      loopback_valid = 1;
      loopback_i = yi;
      loopback_q = yq;
      loopback_payload = data & mode_mask(int'(shadow_mode));
    end
  endfunction

  function automatic void check_tx();
    longint source_edge = sym_edge - TX_PIPE;
    int slot = tx_slot(source_edge);
    int phase = reset_phase();
    int take = 0;
    int xi;
    int xq;

    loopback_valid = 0;
    if (phase == PHASE_SKIP) return;
    if ($isunknown({tx_sym_valid, tx_sym_i, tx_sym_q})) begin
      fail("transmit outputs unknown");
      return;
    end
    xi = wrap_signed(int'(tx_sym_i), 10);
    xq = wrap_signed(int'(tx_sym_q), 10);
    if (phase == PHASE_RESET || (phase == PHASE_EITHER && tx_reset_seen)) begin
      if (tx_sym_valid || xi != 0 || xq != 0) fail("transmit outputs not cleared by the symbol reset");
      return;
    end
    if (source_edge >= 0 && tx_slot_edge[slot] == source_edge && tx_slot_valid[slot]) take = tx_slot_take[slot];

    if (tx_sym_valid) begin
      if (take == 0) begin
        fail($sformatf("tx_sym_valid without a word taken %0d cycles earlier", TX_PIPE));
        return;
      end
      if (take == 2 && !sym_episode) note_enable_outcome(1);
      tx_output(tx_slot_data[slot], xi, xq);
    end else begin
      if (take == 1 || xi != tx_last_i || xq != tx_last_q) begin
        if (phase == PHASE_EITHER && xi == 0 && xq == 0) begin
          tx_reset_seen = 1;
          return;
        end
        if (take == 1) fail($sformatf("no tx_sym_valid for the word taken at edge %0d", source_edge));
        else fail($sformatf("tx_sym_i/q moved to (%0d, %0d) from (%0d, %0d) while not valid", xi, xq, tx_last_i, tx_last_q));
        return;
      end
      if (take == 2 && !sym_episode) note_enable_outcome(0);
    end
  endfunction

  function automatic void rx_output(int data);
    int expected;
    int latency;
    if (rx_payloads.size() == 0) begin
      fail("rx_pld_valid with no symbol left to decode");
      return;
    end
    expected = rx_payloads.pop_front();
    if (data != expected) begin
      payload_mismatches++;
      if (payload_compare) fail($sformatf("decoded payload 0x%02x, sent 0x%02x", data, expected));
    end
    latency = int'(sym_edge - rx_input_edges.pop_front());
    if (latency > rx_latency_max) rx_latency_max = latency;
    if (latency != RX_PIPE) fail($sformatf("receive latency %0d cycles", latency));
    if (rx_out_count == 0) rx_first_time = $realtime;
    rx_last_time = $realtime;
    rx_out_count++;
  endfunction

  function automatic void check_rx();
    int phase = reset_phase();
    int data;
    if (phase == PHASE_SKIP) return;
    if ($isunknown({rx_pld_valid, rx_pld_data})) begin
      fail("receive outputs unknown");
      return;
    end
    data = int'(rx_pld_data);
    if (!rx_pld_valid && data != 0) fail($sformatf("rx_pld_data 0x%02x while rx_pld_valid is low", data));
    if (phase == PHASE_RESET || (phase == PHASE_EITHER && rx_reset_seen)) begin
      if (rx_pld_valid) fail("rx_pld_valid during the symbol reset");
      return;
    end
    if (!models_running) return;
    if (rx_defer && sym_edge >= rx_defer_start) begin
      rx_seen_t record;
      record.edge_index = sym_edge;
      record.valid = rx_pld_valid;
      record.data = data;
      rx_seen.push_back(record);
      return;
    end
    if (rx_pld_valid != rx_expect_valid || (rx_pld_valid && data != rx_expect_data)) begin
      if (phase == PHASE_EITHER && !rx_pld_valid) begin
        rx_reset_seen = 1;
        return;
      end
      fail($sformatf("receive output valid %0d data 0x%02x, model valid %0d data 0x%02x",
                     rx_pld_valid, data, rx_expect_valid, rx_expect_data));
    end
    if (rx_pld_valid && sym_edge >= rx_queue_from) rx_output(data);
    else if (rx_pld_valid) rx_out_count++;
  endfunction

  function automatic bit next_valid(int path);
    bit valid = 0;
    if (traffic_left[path] == 0) return 0;
    case (traffic_pattern[path])
      PATTERN_FULL: valid = 1;
      PATTERN_ALTERNATE: valid = (traffic_phase[path] % 2) == 0;
      PATTERN_QUARTER: valid = (traffic_phase[path] % 4) == 0;
      PATTERN_RANDOM: valid = random_range(0, 99) < traffic_density[path];
      PATTERN_GAP64: valid = (traffic_phase[path] % 64) != 63;
      PATTERN_BURSTS: begin
        if (traffic_burst[path] == 0 && traffic_gap[path] == 0) begin
          traffic_burst[path] = random_range(1, 48);
          traffic_gap[path] = random_range(1, 10);
        end
        if (traffic_burst[path] > 0) begin
          valid = 1;
          traffic_burst[path]--;
        end else begin
          traffic_gap[path]--;
        end
      end
      default: valid = 0;
    endcase
    traffic_phase[path]++;
    if (valid && traffic_left[path] > 0) traffic_left[path]--;
    return valid;
  endfunction

  function automatic void drive_inputs();
    bit valid;
    int data;
    int yi;
    int yq;
    int xi;
    int xq;
    int payload = 0;

    // transmit payload, junk data while not valid
    valid = next_valid(0);
    data = int'(random_word() & 'h7f);
    tx_pld_valid = valid;
    tx_pld_data = 7'(data);
    tx_drive_valid = valid;
    tx_drive_data = data;

    // receive symbols
    valid = 0;
    yi = wrap_signed(int'(random_word()), 12);
    yq = wrap_signed(int'(random_word()), 12);
    if (rx_source == SOURCE_LOOPBACK && loopback_valid) begin
      valid = 1;
      yi = loopback_i;
      yq = loopback_q;
      payload = loopback_payload;
    end else if (rx_source == SOURCE_FAR_END && next_valid(1)) begin
      if (far_ties) begin
        // on a level or halfway between two, on both rails, so that metrics and decisions tie
        int step = 512 >> (2 + int'(shadow_mode));
        yi = wrap_signed(random_range(-2048 / step, 2048 / step) * step, 12);
        yq = wrap_signed(random_range(-2048 / step, 2048 / step) * step, 12);
      end else begin
        data = int'(random_word() & 'h7f);
        far_model.send(data, xi, xq);
        channel(xi, xq, yi, yq);
        payload = data & mode_mask(int'(shadow_mode));
      end
      valid = 1;
    end
    rx_sym_valid = valid;
    rx_sym_i = 12'(yi);
    rx_sym_q = 12'(yq);
    rx_drive_valid = valid;
    rx_drive_i = yi;
    rx_drive_q = yq;
    rx_drive_payload = payload;
  endfunction

  // ---------------------------------------------------------------------------
  // register port monitors

  always @(negedge ctl_clk) begin
    if (monitors_on) monitor_ack();
  end

  always @(posedge sym_rst_n) sym_release_time = $realtime;
  always @(posedge ctl_rst_n) ctl_release_time = $realtime;

  // ctl_clk edges from the later release of the two reset pins up to the last one, counting an
  // edge at the release itself
  function automatic int edges_since_release();
    real release_time = (sym_release_time > ctl_release_time) ? sym_release_time : ctl_release_time;
    if (ctl_edge_time < release_time) return 0;
    return int'($floor((ctl_edge_time - release_time + 0.001) / ctl_period)) + 1;
  endfunction

  function automatic void monitor_ack();
    if ($isunknown(reg_ack)) begin
      fail("reg_ack unknown");
      return;
    end
    if (reg_ack) begin
      if ($isunknown(reg_rdata)) fail("reg_rdata unknown with reg_ack");
      if (ack_previous) fail("reg_ack high for more than one cycle");
      if (ctl_rst_n !== 1'b1 || ctl_high_edges < 3) fail("reg_ack during the control reset");
      // Two synchronizer stages, the hold and the confirmation see sym_rst_n high, and three more
      // edges pass before acknowledges resume, so reg_ack rises at the eighth edge at the earliest.
      else if (sym_rst_n === 1'b1 && edges_since_release() < 8)
        fail($sformatf("reg_ack at ctl_clk edge %0d after the resets were released", edges_since_release()));
      if (sym_episode && ctl_edge_time >= sym_deadline) fail("reg_ack while the symbol domain is in reset");
      if (acknowledged_serial == request_serial) fail("reg_ack without a pending request");
      else if (ctl_edges - request_edge < 3) fail("reg_ack too soon after the request");
      acknowledged_serial = request_serial;
    end
    ack_previous = reg_ack;
  endfunction

  // reg_ack and reg_rdata change only at ctl_clk edges, or when the control reset clears them
  always @(reg_ack or reg_rdata) begin
    if (monitors_on && $realtime != ctl_edge_time && !(ctl_rst_n === 1'b0 && reg_ack === 1'b0 && reg_rdata === '0))
      fail("reg_ack or reg_rdata changed away from a ctl_clk edge");
  end

  // ---------------------------------------------------------------------------
  // register transfers

  function automatic void transfer_restart();
    transfer_ones = '0;
    transfer_zeros = '0;
    transfer_known = '1;
    transfer_lowest = 64'h7fff_ffff_ffff_ffff;
    transfer_highest = -1;
    transfer_range_known = 1;
    for (int i = 0; i < 3; i++) transfer_outcomes[i] = 0;
  endfunction

  function automatic void transfer_sample();
    logic [31:0] value;
    logic [31:0] known;
    if (!transfer_write) begin
      predict_register(transfer_address, value, known);
      transfer_known &= known;
      transfer_ones |= value & known;
      transfer_zeros |= ~value & known;
      if (transfer_address == ADDR_TX_COUNT || transfer_address == ADDR_SWITCH_COUNT) begin
        if (known != '1) begin
          transfer_range_known = 0;
        end else begin
          if (longint'(value) < transfer_lowest) transfer_lowest = longint'(value);
          if (longint'(value) > transfer_highest) transfer_highest = longint'(value);
        end
      end
    end else begin
      transfer_outcomes[predict_refusal(transfer_address, transfer_data)] = 1;
    end
  endfunction

  function automatic void rx_quiet_check(string what);
    if (sym_edge - last_rx_in_edge < LMS_SETTLE) bench_fail({what, " while receive symbols are in the updater"});
  endfunction

  function automatic void transfer_open(bit write, logic [7:0] addr, logic [31:0] wdata);
    transfer_active = 1;
    transfer_write = write;
    transfer_address = addr;
    transfer_data = wdata;
    transfer_start_count = x_count;
    transfer_start_edge = sym_edge;
    transfer_restart();
    if (write && addr == ADDR_CTRL) begin
      if (wdata[0] != shadow_ctrl[0]) begin
        tx_enable_before = int'(shadow_ctrl[0]);
        tx_enable_state = 2;
        tx_enable_dropped = 0;
        tx_enable_taken = 0;
      end
      if ((wdata[1] != shadow_ctrl[1] && !rx_defer) || wdata[2] != shadow_ctrl[2]) rx_quiet_check("receive or LMS enable change");
      if (wdata[1] != shadow_ctrl[1]) rx_enable_state = 2;
      if (wdata[1] != shadow_ctrl[1] && rx_defer) begin
        rx_window = 1;
        rx_enable_old = int'(shadow_ctrl[1]);
        rx_enable_new = int'(wdata[1]);
        rx_window_first = sym_edge;
      end
    end
    if (write && addr == ADDR_LMS_CTRL) rx_quiet_check("LMS_CTRL write");
    if (write && addr == ADDR_BANK && wdata[0] != shadow_bank[0] && !tx_defer && (tx_traffic_on() || tx_active_state() != 0))
      bench_fail("APPLY in traffic without deferred checking");
    transfer_sample();
  endfunction

  function automatic void learn_tap(int bank, int index, logic [31:0] rdata);
    int re = int'(rdata[9:0]);
    int im = int'(rdata[25:16]);
    if (re == shadow_tap_re[bank][index] && im == shadow_tap_im[bank][index]) begin
      shadow_tap_uncertain[bank][index] = 0;
    end else if (re == shadow_tap_other_re[bank][index] && im == shadow_tap_other_im[bank][index]) begin
      shadow_tap_uncertain[bank][index] = 0;
      shadow_tap_re[bank][index] = re;
      shadow_tap_im[bank][index] = im;
      tx_config(EVENT_TAP, bank, index + 1, wrap_signed(re, 10), wrap_signed(im, 10));
    end else begin
      fail($sformatf("tap %0d of bank %0d reads 0x%08x after an interrupted write, neither old nor new value",
                     index + 1, bank, rdata));
    end
  endfunction

  function automatic void check_read(logic [31:0] rdata);
    logic [31:0] mask;
    int bank;
    int index;
    if (transfer_address == ADDR_TX_COUNT || transfer_address == ADDR_SWITCH_COUNT) begin
      if (transfer_range_known && (longint'(rdata) < transfer_lowest || longint'(rdata) > transfer_highest))
        fail($sformatf("read of 0x%02x returned %0d, expected %0d to %0d", transfer_address, rdata, transfer_lowest, transfer_highest));
      return;
    end
    if (is_tap_address(transfer_address, bank, index) && shadow_tap_uncertain[bank][index]) begin
      learn_tap(bank, index, rdata);
      return;
    end
    mask = transfer_known & ~(transfer_ones & transfer_zeros);
    if ((rdata & mask) != (transfer_ones & mask))
      fail($sformatf("read of 0x%02x returned 0x%08x, expected 0x%08x (checked bits 0x%08x)",
                     transfer_address, rdata, transfer_ones & mask, mask));
  endfunction

  function automatic void apply_write(logic [7:0] addr, logic [31:0] data, bit refused);
    int bank;
    int index;
    if (is_tap_address(addr, bank, index)) begin
      if (refused) begin
        shadow_tap_refused = 1;
      end else begin
        shadow_tap_re[bank][index] = int'(data[9:0]);
        shadow_tap_im[bank][index] = int'(data[25:16]);
        shadow_tap_uncertain[bank][index] = 0;
        tx_config(EVENT_TAP, bank, index + 1, wrap_signed(int'(data[9:0]), 10), wrap_signed(int'(data[25:16]), 10));
      end
      return;
    end
    case (addr)
      ADDR_CTRL: begin
        bit lms_before = shadow_ctrl[2];
        shadow_ctrl = data & 32'h7;
        tx_enable_state = int'(shadow_ctrl[0]);
        rx_enable_state = int'(shadow_ctrl[1]);
        if (shadow_ctrl[2] != lms_before) rx_config(RX_LMS, int'(shadow_ctrl[2]), int'(shadow_step));
      end
      ADDR_MODE: begin
        if (refused) begin
          shadow_mode_refused = 1;
        end else begin
          shadow_mode = data & 32'h3;
          tx_config(EVENT_MODE, int'(shadow_mode), 0, 0, 0);
          rx_config(RX_MODE, int'(shadow_mode), 0);
          far_model.set_mode(int'(shadow_mode));
        end
      end
      ADDR_BANK: begin
        int target = int'(data[0]);
        if (target != int'(shadow_bank[0])) begin
          if (tx_defer) begin
            switch_banks.push_back(target);
            switch_lows.push_back(transfer_start_count);
            switch_highs.push_back(x_count);
          end else begin
            tx_config(EVENT_SELECT, target, 0, 0, 0);
          end
        end
        shadow_bank = 32'(target);
      end
      ADDR_STATUS: begin
        if (data[8]) shadow_mode_refused = 0;
        if (data[9]) shadow_tap_refused = 0;
      end
      ADDR_LMS_CTRL: begin
        shadow_step = data & 32'hf;
        rx_config(RX_LMS, int'(shadow_ctrl[2]), int'(shadow_step));
        if (data[8]) rx_config(RX_CLEAR, 0, 0);
      end
      default: ;
    endcase
  endfunction

  function automatic void transfer_close(logic [31:0] rdata);
    transfer_sample();
    transfer_active = 0;
    if (rx_window) begin
      rx_window = 0;
      rx_window_last = sym_edge;
    end
    if (!transfer_write) begin
      check_read(rdata);
      return;
    end
    if (rdata != '0) fail($sformatf("reg_rdata 0x%08x after a write", rdata));
    if ((transfer_address == ADDR_LMS_CTRL || (transfer_address == ADDR_CTRL && (transfer_data[2] != shadow_ctrl[2] || (transfer_data[1] != shadow_ctrl[1] && !rx_defer))))
        && last_rx_in_edge >= transfer_start_edge)
      bench_fail("receive symbols taken while the LMS or receive setting changed");
    if (transfer_outcomes[2] || (transfer_outcomes[0] && transfer_outcomes[1]))
      bench_fail($sformatf("outcome of the write to 0x%02x cannot be predicted", transfer_address));
    apply_write(transfer_address, transfer_data, transfer_outcomes[1]);
  endfunction

  function automatic void transfer_abort();
    int bank;
    int index;
    transfer_active = 0;
    acknowledged_serial = request_serial;
    if (!transfer_write) return;
    if (is_tap_address(transfer_address, bank, index)) begin
      shadow_tap_uncertain[bank][index] = 1;
      shadow_tap_other_re[bank][index] = int'(transfer_data[9:0]);
      shadow_tap_other_im[bank][index] = int'(transfer_data[25:16]);
    end else if (transfer_address < 8'h08) begin
      bench_fail("an interrupted write to a control register is not followed");
    end
  endfunction

  task automatic ctl_cycle();
    @(posedge ctl_clk);
    #(CTL_DRIVE);
    ctl_drive_time = $realtime;
  endtask

  task automatic reg_idle();
    reg_req = 1'b0;
    reg_write = 1'(random_word());
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
  endtask

  // One transfer. It presents the request at the current drive point when called right after
  // another transfer, so that the next request follows in the cycle after reg_ack.
  task automatic agent_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit acked);
    int waited = 0;
    int resets_before;
    real reset_delay;
    real present_time;
    acked = 0;
    rdata = '0;
    if ($realtime != ctl_drive_time) ctl_cycle();
    while (ctl_rst_n !== 1'b1) ctl_cycle();

    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    request_serial++;
    request_edge = ctl_edges;
    present_time = $realtime;
    resets_before = ctl_reset_count;
    transfer_open(write, addr, wdata);

    forever begin
      ctl_cycle();
      if (ctl_rst_n !== 1'b1 || ctl_reset_count != resets_before) begin
        // the requester is reset too and drops its request
        reg_idle();
        transfer_abort();
        transfers_aborted++;
        while (ctl_rst_n !== 1'b1) ctl_cycle();
        return;
      end
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        acked = 1;
        ack_time = $realtime;
        last_transfer_cycles = int'(ctl_edges - request_edge);
        transfers_acked++;
        if (e_time > present_time) acks_across_reset++;
        transfer_close(rdata);
        if (sym_reset_after_ack >= 0.0) begin
          reset_delay = sym_reset_after_ack;
          sym_reset_after_ack = -1.0;
          fork
            begin
              #(reset_delay);
              pulse_sym_reset(SYM_RESET_LOW);
            end
          join_none
        end
        ctl_cycle();
        reg_idle();
        return;
      end
      waited++;
      if (waited > 2000) abort_run($sformatf("no reg_ack for the %s of 0x%02x", write ? "write" : "read", addr));
    end
  endtask

  // The only caller of agent_transfer. A request posted in the same time step as the
  // previous completion goes out at once, so back-to-back requests follow in the cycle after reg_ack.
  task automatic register_agent();
    command_t command;
    logic [31:0] rdata;
    bit acked;
    forever begin
      while (commands.size() == 0) @(command_posted);
      command = commands.pop_front();
      agent_transfer(command.write, command.addr, command.wdata, rdata, acked);
      command_rdata = rdata;
      command_acked = acked;
      command_done++;
    end
  endtask

  task automatic transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit acked);
    command_t command;
    int ticket;
    command.write = write;
    command.addr = addr;
    command.wdata = wdata;
    commands.push_back(command);
    command_issued++;
    ticket = command_issued;
    ->command_posted;
    wait (command_done >= ticket);
    rdata = command_rdata;
    acked = command_acked;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    transfer(1'b1, addr, data, rdata, acked);
    if (!acked) bench_fail("write interrupted");
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] data);
    bit acked;
    transfer(1'b0, addr, '0, data, acked);
    if (!acked) bench_fail("read interrupted");
  endtask

  // read and also hold the value to what the test itself expects
  task automatic expect_register(logic [7:0] addr, logic [31:0] expected);
    logic [31:0] data;
    read_register(addr, data);
    if (data != expected) fail($sformatf("register 0x%02x reads 0x%08x, test expects 0x%08x", addr, data, expected));
  endtask

  task automatic read_map(logic [7:0] first, logic [7:0] last);
    logic [31:0] data;
    for (int addr = int'(first); addr <= int'(last); addr++) read_register(8'(addr), data);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // Move a release time off sym_clk edges, so E is unambiguous.
  function automatic real clear_of_sym_edges(real when);
    real offset = floor_mod(when - period / 2.0, period);
    if (offset < 0.3) return when + 0.3 - offset;
    if (offset > period - 0.3) return when + period - offset + 0.3;
    return when;
  endfunction

  function automatic real clear_of_ctl_edges(real when);
    real offset = floor_mod(when - ctl_phase, ctl_period);
    if (offset < 0.3) return when + 0.3 - offset;
    if (offset > ctl_period - 0.3) return when + ctl_period - offset + 0.3;
    return when;
  endfunction

  task automatic pulse_sym_reset(real width);
    real release_time;
    sym_rst_n = 1'b0;
    sym_resets_started++;
    sym_high_edges = 0;
    sym_episode = 1;
    tx_reset_seen = 0;
    rx_reset_seen = 0;
    // scan mode takes the pin without the acknowledge hold
    if (scan_mode === 1'b1) sym_deadline = $realtime + 0.5;
    else if (ctl_rst_n === 1'b0) sym_deadline = $realtime + 3.0 * period + 0.5;
    else sym_deadline = $realtime + 4.0 * ctl_period + 3.0 * period + 0.5;
    release_time = clear_of_sym_edges($realtime + width);
    #(release_time - $realtime);
    sym_rst_n = 1'b1;
  endtask

  // sym_rst_n pulsed while sym_clk stands low, so that no edge falls inside the reset
  task automatic pulse_sym_reset_clock_stopped(real width);
    @(negedge sym_clk);
    sym_clock_hold = int'($ceil((width + 2.0) / period)) + 2;
    #(1.0);
    pulse_sym_reset(width);
    wait (sym_clock_hold == 0);
  endtask

  task automatic pulse_ctl_reset(real width);
    real release_time;
    ctl_rst_n = 1'b0;
    ctl_reset_count++;
    // with the control side in reset the hold is set at once
    if (sym_episode && sym_rst_n === 1'b0 && $realtime + 3.0 * period + 0.5 < sym_deadline)
      sym_deadline = $realtime + 3.0 * period + 0.5;
    release_time = clear_of_ctl_edges($realtime + width);
    #(release_time - $realtime);
    ctl_rst_n = 1'b1;
  endtask

  task automatic wait_symbol_domain();
    int guard = 0;
    while (sym_rst_n !== 1'b1 || sym_episode) begin
      @(posedge sym_clk);
      guard++;
      if (guard > 10000) abort_run("symbol domain never left reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // traffic control, changed only at sym_clk rising edges

  task automatic sym_wait(int cycles);
    repeat (cycles) @(posedge sym_clk);
  endtask

  task automatic set_tx(int pattern, int words, int density = 0);
    @(posedge sym_clk);
    traffic_pattern[0] = pattern;
    traffic_left[0] = words;
    traffic_density[0] = density;
    traffic_phase[0] = 0;
    traffic_burst[0] = 0;
    traffic_gap[0] = 0;
  endtask

  task automatic set_rx(int source, int pattern, int words, int density = 0);
    @(posedge sym_clk);
    rx_source = source;
    traffic_pattern[1] = pattern;
    traffic_left[1] = words;
    traffic_density[1] = density;
    traffic_phase[1] = 0;
    traffic_burst[1] = 0;
    traffic_gap[1] = 0;
  endtask

  task automatic wait_tx_done();
    int guard = 0;
    while (traffic_pattern[0] != PATTERN_OFF && traffic_left[0] != 0) begin
      @(posedge sym_clk);
      guard++;
      if (guard > 200000) abort_run("transmit traffic never finished");
    end
    @(posedge sym_clk);
    traffic_pattern[0] = PATTERN_OFF;
    sym_wait(TX_PIPE + 3);
  endtask

  task automatic wait_rx_done();
    int guard = 0;
    while (rx_source == SOURCE_FAR_END && traffic_pattern[1] != PATTERN_OFF && traffic_left[1] != 0) begin
      @(posedge sym_clk);
      guard++;
      if (guard > 200000) abort_run("receive traffic never finished");
    end
    @(posedge sym_clk);
    traffic_pattern[1] = PATTERN_OFF;
  endtask

  // every symbol taken must have come out by now
  task automatic wait_rx_drained();
    wait_rx_done();
    while (sym_edge - last_rx_in_edge <= RX_PIPE + 4) @(posedge sym_clk);
    if (rx_payloads.size() != 0) begin
      fail($sformatf("%0d receive symbols never came out", rx_payloads.size()));
      rx_payloads.delete();
      rx_input_edges.delete();
    end
  endtask

  task automatic wait_rx_idle();
    while (sym_edge - last_rx_in_edge <= RX_IDLE + 8) @(posedge sym_clk);
  endtask

  task automatic loopback_run(int pattern, int words, int density = 0);
    set_rx(SOURCE_LOOPBACK, PATTERN_OFF, 0);
    set_tx(pattern, words, density);
    wait_tx_done();
    wait_rx_drained();
  endtask

  // ---------------------------------------------------------------------------
  // configuration

  function automatic void plan_taps(int bank, int scale);
    for (int k = 1; k <= L; k++) begin
      int limit = scale >> ((k - 1) / 2);
      plan_re[bank][k] = random_range(-limit, limit);
      plan_im[bank][k] = random_range(-limit, limit);
    end
  endfunction

  task automatic program_bank(int bank, int scale);
    plan_taps(bank, scale);
    for (int k = 1; k <= L; k++) write_register(tap_address(bank, k - 1), tap_word(plan_re[bank][k], plan_im[bank][k]));
  endtask

  task automatic far_setup(int mode, int scale);
    far_model.reset();
    far_model.set_mode(mode);
    for (int k = 1; k <= L; k++) begin
      int limit = scale >> ((k - 1) / 2);
      int re = random_range(-limit, limit);
      int im = random_range(-limit, limit);
      far_model.set_tap(0, k, re, im);
      channel_re[k] = re;
      channel_im[k] = im;
    end
    channel_clear();
  endtask

  // taps into bank B, apply it, set the mode and the enables
  task automatic bring_up(int mode, int scale, bit lms, int mu);
    program_bank(1, scale);
    write_register(ADDR_BANK, 32'd1);
    write_register(ADDR_MODE, 32'(mode));
    write_register(ADDR_LMS_CTRL, 32'(mu));
    write_register(ADDR_CTRL, {29'b0, lms, 2'b11});
    sym_wait(140);
  endtask

  task automatic statistics_restart();
    tx_out_count = 0;
    rx_out_count = 0;
    tx_latency_max = 0;
    rx_latency_max = 0;
    tx_latency_ok = 1;
    tx_input_edges.delete();
    payload_mismatches = 0;
    rx_input_peak = 0;
  endtask

  // ---------------------------------------------------------------------------
  // tests

  task automatic test_workload();
    real tx_mbps;
    real rx_mbps;
    int words = 4000;
    bring_up(2, 96, 1'b1, 8);
    channel_from_plan(1, 0);
    statistics_restart();
    loopback_run(PATTERN_FULL, words);

    if (tx_out_count != words) fail($sformatf("%0d transmit symbols for %0d words", tx_out_count, words));
    if (rx_out_count != words) fail($sformatf("%0d decoded words for %0d sent", rx_out_count, words));
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
    expect_register(ADDR_TX_COUNT, 32'(words));

    tx_mbps = 1000.0 * real'(tx_out_count * mode_bits(2)) / (tx_last_time - tx_first_time + period);
    rx_mbps = 1000.0 * real'(rx_out_count * mode_bits(2)) / (rx_last_time - rx_first_time + period);
    $display("FIGURE tx_payload_mbps %0.1f", tx_mbps);
    $display("FIGURE rx_payload_mbps %0.1f", rx_mbps);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
  endtask

  // RX_EN written while symbols arrive, each time one edge later against the block boundary.
  // The first word of a block enters the input register 64 j - 4 edges after E.
  task automatic receive_enable_in_traffic(int attempts, int first);
    for (int k = 0; k < attempts; k++) begin
      int target = (first + k / 2 + BLOCK_LENGTH) % BLOCK_LENGTH;
      while (int'((sym_edge - e_edge + 4) % BLOCK_LENGTH) != target) @(posedge sym_clk);
      @(negedge sym_clk);
      rx_defer = 1;
      rx_defer_start = sym_edge + 1;
      write_register(ADDR_CTRL, {30'b0, ~shadow_ctrl[1], 1'b1});
      sym_wait(RX_PIPE + 3 * BLOCK_LENGTH);
      rx_resolve();
    end
  endtask

  task automatic test_modes();
    // receive enable changes in traffic
    program_bank(1, 80);
    write_register(ADDR_BANK, 32'd1);
    write_register(ADDR_MODE, 32'd1);
    write_register(ADDR_CTRL, 32'd3);
    far_setup(1, 80);
    sym_wait(140);
    set_rx(SOURCE_FAR_END, PATTERN_FULL, -1);
    receive_enable_in_traffic(32, -20);
    set_rx(SOURCE_FAR_END, PATTERN_OFF, 0);
    sym_wait(LMS_SETTLE);
    write_register(ADDR_CTRL, 32'd0);
    wait_rx_idle();
    write_register(ADDR_MODE, 32'd0);

    // 16-QAM
    write_register(ADDR_CTRL, 32'd3);
    channel_from_plan(1, 0);
    sym_wait(140);
    loopback_run(PATTERN_RANDOM, 700, 80);
    wait_rx_idle();

    // refused while the paths are enabled, W1C of the flag
    write_register(ADDR_MODE, 32'd1);
    expect_register(ADDR_MODE, 32'd0);
    expect_register(ADDR_STATUS, 32'h0000_0108);
    write_register(ADDR_STATUS, 32'h0000_0100);
    expect_register(ADDR_STATUS, 32'h0000_0008);

    // disabled mid-stream: the words already taken still come out; refused while receive is active
    set_rx(SOURCE_LOOPBACK, PATTERN_OFF, 0);
    set_tx(PATTERN_FULL, 300);
    wait_tx_done();
    sym_wait(LMS_SETTLE);
    write_register(ADDR_CTRL, 32'd0);
    write_register(ADDR_MODE, 32'd1);
    expect_register(ADDR_MODE, 32'd0);

    // RX_ACTIVE and the refusal it causes, a little before and after its 320 cycles. The STATUS
    // read and the MODE write take up to 16 ctl_clk cycles, which is 43 sym_clk edges at 7.518 ns
    // and 54 at 6.0 ns, so they start that many edges before RX_ACTIVE falls. That can be before
    // the last decoded words are out, so the drain is checked after them.
    while (sym_edge - last_rx_in_edge < RX_IDLE - 8 - ctl_cycles_in_edges(16)) @(posedge sym_clk);
    read_register(ADDR_STATUS, last_read);
    write_register(ADDR_MODE, 32'd1);
    wait_rx_drained();
    while (sym_edge - last_rx_in_edge < RX_IDLE + 10) @(posedge sym_clk);
    read_register(ADDR_STATUS, last_read);
    write_register(ADDR_MODE, 32'd3);
    expect_register(ADDR_MODE, 32'd0);
    write_register(ADDR_MODE, 32'hffff_fffd);
    expect_register(ADDR_MODE, 32'd1);

    // refused with one path enabled, taken with the LMS enable alone
    write_register(ADDR_CTRL, 32'd1);
    write_register(ADDR_MODE, 32'd2);
    write_register(ADDR_CTRL, 32'd2);
    write_register(ADDR_MODE, 32'd2);
    expect_register(ADDR_MODE, 32'd1);
    expect_register(ADDR_STATUS, 32'h0000_0108);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    write_register(ADDR_CTRL, 32'd4);
    write_register(ADDR_MODE, 32'd2);
    expect_register(ADDR_STATUS, 32'h0000_0008);
    write_register(ADDR_MODE, 32'd1);
    expect_register(ADDR_MODE, 32'd1);

    // 64-QAM in bursts
    write_register(ADDR_CTRL, 32'd3);
    sym_wait(140);
    loopback_run(PATTERN_BURSTS, 700);

    // 256-QAM at full rate
    write_register(ADDR_CTRL, 32'd0);
    wait_rx_idle();
    write_register(ADDR_MODE, 32'd2);
    write_register(ADDR_CTRL, 32'd3);
    sym_wait(140);
    loopback_run(PATTERN_FULL, 700);
    expect_register(ADDR_MODE, 32'd2);
  endtask

  task automatic test_gaps();
    int tx_patterns [3] = '{PATTERN_ALTERNATE, PATTERN_QUARTER, PATTERN_RANDOM};
    int rx_patterns [3] = '{PATTERN_GAP64, PATTERN_RANDOM, PATTERN_BURSTS};

    program_bank(1, 96);
    write_register(ADDR_BANK, 32'd1);
    write_register(ADDR_MODE, 32'd2);
    write_register(ADDR_CTRL, 32'd3);
    far_setup(2, 96);
    sym_wait(140);
    statistics_restart();

    // single words, each alone in the pipeline
    for (int i = 0; i < 6; i++) begin
      set_tx(PATTERN_FULL, 1);
      sym_wait(7 + i);
    end

    // receive gaps, with transmit gaps alongside
    for (int i = 0; i < 3; i++) begin
      set_rx(SOURCE_FAR_END, rx_patterns[i], 700 + 37 * i, 90);
      set_tx(tx_patterns[i], 240, 50);
      wait_tx_done();
      wait_rx_drained();
    end
    if (rx_latency_max != RX_PIPE) fail($sformatf("largest receive latency %0d", rx_latency_max));
    if (tx_latency_max != TX_PIPE) fail($sformatf("largest transmit latency %0d", tx_latency_max));

    // transmit disabled and enabled again mid-stream, receive running on
    set_rx(SOURCE_FAR_END, PATTERN_FULL, 600);
    set_tx(PATTERN_FULL, -1);
    sym_wait(30);
    write_register(ADDR_CTRL, 32'd2);
    sym_wait(20);
    write_register(ADDR_CTRL, 32'd3);
    sym_wait(20);
    set_tx(PATTERN_OFF, 0);
    wait_rx_drained();
    sym_wait(TX_PIPE + 2);
    read_register(ADDR_TX_COUNT, last_read);
    if (longint'(last_read) != x_count) fail("TX_COUNT differs from the symbols seen");
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] pattern;

    // reset values of the whole map
    read_map(8'h00, 8'hff);
    expect_register(ADDR_ID, ID_EXPECTED);
    expect_register(ADDR_STATUS, 32'h0000_0004);

    // back to back, each request in the cycle after the previous reg_ack
    read_register(ADDR_ID, data);
    read_register(ADDR_STATUS, data);
    write_register(ADDR_TAP_B, 32'h0155_02aa);
    read_register(ADDR_TAP_B, data);
    read_register(ADDR_ID, data);
    for (int k = 0; k < L; k++) write_register(tap_address(1, k), random_word());
    for (int k = 0; k < L; k++) read_register(tap_address(1, k), data);

    // tap fields of the bank not in use
    for (int k = 0; k < L; k++) begin
      write_register(tap_address(1, k), 32'hffff_ffff);
      expect_register(tap_address(1, k), 32'h03ff_03ff);
      pattern = random_word();
      write_register(tap_address(1, k), pattern);
      expect_register(tap_address(1, k), pattern & 32'h03ff_03ff);
    end

    // the selected bank refuses writes
    write_register(tap_address(0, 2), 32'h0001_0001);
    expect_register(tap_address(0, 2), 32'h0);
    expect_register(ADDR_STATUS, 32'h0000_0204);
    write_register(ADDR_STATUS, 32'h0000_00ff);
    expect_register(ADDR_STATUS, 32'h0000_0204);

    // MODE: 3 is refused, others taken while idle
    write_register(ADDR_MODE, 32'hffff_ffff);
    expect_register(ADDR_MODE, 32'd0);
    expect_register(ADDR_STATUS, 32'h0000_0304);
    write_register(ADDR_STATUS, 32'h0000_0200);
    expect_register(ADDR_STATUS, 32'h0000_0104);
    write_register(ADDR_MODE, 32'hffff_fffe);
    expect_register(ADDR_MODE, 32'd2);
    write_register(ADDR_MODE, 32'h0000_0001);
    expect_register(ADDR_MODE, 32'd1);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    expect_register(ADDR_STATUS, 32'h0000_0004);

    // CTRL and LMS_CTRL fields
    write_register(ADDR_CTRL, 32'hffff_ffff);
    expect_register(ADDR_CTRL, 32'h7);
    write_register(ADDR_MODE, 32'd0);
    expect_register(ADDR_MODE, 32'd1);
    write_register(ADDR_STATUS, 32'h0000_0100);
    write_register(ADDR_CTRL, 32'hffff_fff8);
    expect_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_LMS_CTRL, 32'hffff_ffff);
    expect_register(ADDR_LMS_CTRL, 32'hf);
    write_register(ADDR_LMS_CTRL, 32'h0000_0105);
    expect_register(ADDR_LMS_CTRL, 32'h5);

    // read-only registers ignore writes
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_SWITCH_COUNT, 32'hffff_ffff);
    write_register(ADDR_TX_COUNT, 32'hffff_ffff);
    for (int k = 0; k < L; k++) write_register(ADDR_LMS_EST + 8'(k), 32'hffff_ffff);
    read_map(8'h00, 8'h07);
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));

    // BANK, then bank A written once two symbols have left it
    write_register(ADDR_BANK, 32'hffff_ffff);
    expect_register(ADDR_BANK, 32'd1);
    write_register(tap_address(1, 0), 32'h0000_0011);
    read_register(ADDR_STATUS, data);
    write_register(ADDR_CTRL, 32'd1);
    set_tx(PATTERN_FULL, 2);
    wait_tx_done();
    write_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_STATUS, 32'h0000_0208);
    expect_register(ADDR_TX_COUNT, 32'd2);
    expect_register(ADDR_SWITCH_COUNT, 32'd0);
    for (int k = 0; k < L; k++) begin
      write_register(tap_address(0, k), 32'hffff_ffff);
      expect_register(tap_address(0, k), 32'h03ff_03ff);
      write_register(tap_address(0, k), random_word());
    end
    write_register(ADDR_BANK, 32'hffff_fffe);
    expect_register(ADDR_BANK, 32'd0);
    write_register(ADDR_CTRL, 32'd1);
    set_tx(PATTERN_ALTERNATE, 3);
    wait_tx_done();
    write_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_SWITCH_COUNT, 32'd2);
    expect_register(ADDR_TX_COUNT, 32'd5);

    // unmapped addresses read 0 and ignore writes
    for (int addr = 0; addr < 256; addr++) begin
      int bank;
      int index;
      if (addr < 8 || is_tap_address(8'(addr), bank, index) || (addr >= 'h30 && addr < 'h30 + L)) continue;
      write_register(8'(addr), (addr % 2 != 0) ? 32'hffff_ffff : random_word());
    end
    read_map(8'h00, 8'hff);
  endtask

  // sym_rst_n asserted in each sym_clk cycle of a transfer and of the one that follows it
  // back to back, at three offsets within each cycle
  task automatic sweep_sym_reset(bit write, real span);
    int steps = int'(span / (period / 3.0)) + 6;
    logic [31:0] data;
    bit acked;
    bit follower_acked;
    for (int i = 0; i < steps; i++) begin
      real offset = ctl_period - period + real'(i) * period / 3.0 + 0.0137 * real'(i % 5);
      logic [31:0] value = tap_word(random_range(-512, 511), random_range(-512, 511));
      int resets_before;
      if (!write) write_register(ADDR_TAP_B + 8'd1, value);
      write_register(ADDR_TAP_B + 8'd2, 32'h0003_0003);
      resets_before = sym_resets_started;
      ctl_cycle();
      fork
        begin
          automatic real delay = offset;
          #(delay);
          pulse_sym_reset(SYM_RESET_LOW);
        end
      join_none
      ctl_cycle();
      transfer(write, ADDR_TAP_B + 8'd1, value ^ 32'h0001_0001, data, acked);
      transfer(1'b0, ADDR_TAP_B + 8'd2, '0, data, follower_acked);
      if (!acked || !follower_acked) fail("transfer lost across the symbol reset");
      while (sym_resets_started == resets_before) @(posedge sym_clk);
      wait_symbol_domain();
      read_register(ADDR_TAP_B + 8'd1, data);
      read_register(ADDR_TAP_B + 8'd2, data);
    end
  endtask

  // ctl_rst_n asserted likewise; an interrupted write lands at most once, with its own address and data
  task automatic sweep_ctl_reset(bit write, real span);
    int steps = int'(span / (period / 3.0)) + 6;
    logic [31:0] data;
    bit acked;
    for (int i = 0; i < steps; i++) begin
      real offset = ctl_period - period + real'(i) * period / 3.0 + 0.0137 * real'(i % 5);
      logic [31:0] value = tap_word(random_range(-512, 511), random_range(-512, 511));
      int resets_before = ctl_reset_count;
      ctl_cycle();
      fork
        begin
          automatic real delay = offset;
          #(delay);
          pulse_ctl_reset(CTL_RESET_LOW);
        end
      join_none
      ctl_cycle();
      transfer(write, ADDR_TAP_B + 8'd1, value, data, acked);
      if (ctl_reset_count == resets_before) transfer(1'b0, ADDR_TAP_B + 8'd2, '0, data, acked);
      while (ctl_reset_count == resets_before || ctl_rst_n !== 1'b1) ctl_cycle();
      // the first request after the reset, taken at most four ctl_clk cycles late
      if (write) write_register(ADDR_TAP_B + 8'd1, value ^ 32'h0002_0004);
      else read_register(ADDR_TAP_B + 8'd2, data);
      if (last_transfer_cycles > normal_transfer_cycles + 5)
        fail($sformatf("first request after the control reset acknowledged after %0d ctl_clk cycles, %0d without a reset",
                       last_transfer_cycles, normal_transfer_cycles));
      if (write) begin
        read_register(ADDR_TAP_B + 8'd1, data);
        read_register(ADDR_TAP_B + 8'd2, data);
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit acked;
    real start;
    real span;

    // symbol reset alone in mid-traffic, and a request in the first cycle after it
    bring_up(2, 96, 1'b1, 6);
    channel_from_plan(1, 0);
    set_rx(SOURCE_LOOPBACK, PATTERN_OFF, 0);
    set_tx(PATTERN_FULL, -1);
    sym_wait(400);
    #(period * 0.37);
    pulse_sym_reset(SYM_RESET_LOW);
    transfer(1'b0, ADDR_CTRL, '0, data, acked);
    if (!acked) fail("first request after the symbol reset lost");
    wait_symbol_domain();
    sym_wait(300);
    set_tx(PATTERN_OFF, 0);
    read_map(8'h00, 8'h07);
    read_map(ADDR_TAP_B, ADDR_TAP_B + 8'(L - 1));
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));

    // working again
    bring_up(2, 96, 1'b1, 6);
    channel_from_plan(1, 0);
    loopback_run(PATTERN_FULL, 400);
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));

    // control reset alone in mid-traffic changes nothing in the symbol domain
    set_rx(SOURCE_LOOPBACK, PATTERN_OFF, 0);
    set_tx(PATTERN_FULL, 600);
    sym_wait(100);
    #(period * 0.61);
    pulse_ctl_reset(CTL_RESET_LOW);
    transfer(1'b0, ADDR_CTRL, '0, data, acked);
    if (!acked) fail("first request after the control reset lost");
    wait_tx_done();
    wait_rx_drained();
    read_map(8'h00, 8'h07);
    read_map(ADDR_TAP_B, ADDR_TAP_B + 8'(L - 1));

    // both at minimum length, together and overlapping
    set_tx(PATTERN_FULL, -1);
    sym_wait(50);
    fork
      pulse_sym_reset(SYM_RESET_LOW);
      pulse_ctl_reset(CTL_RESET_LOW);
    join
    transfer(1'b0, ADDR_STATUS, '0, data, acked);
    wait_symbol_domain();
    read_map(8'h00, 8'h07);
    fork
      pulse_sym_reset(SYM_RESET_LOW);
      begin
        #(61.3);
        pulse_ctl_reset(CTL_RESET_LOW);
      end
    join
    transfer(1'b0, ADDR_CTRL, '0, data, acked);
    wait_symbol_domain();
    set_tx(PATTERN_OFF, 0);
    fork
      begin
        #(17.9);
        pulse_sym_reset(SYM_RESET_LOW);
      end
      pulse_ctl_reset(CTL_RESET_LOW);
    join
    transfer(1'b1, ADDR_TAP_B, 32'h0004_0005, data, acked);
    wait_symbol_domain();
    read_map(8'h00, 8'h07);
    read_register(ADDR_TAP_B, data);

    // length of a transfer and its back-to-back follower, then the sweeps over it
    ctl_cycle();
    start = $realtime;
    transfer(1'b0, ADDR_ID, '0, data, acked);
    normal_transfer_cycles = last_transfer_cycles;
    transfer(1'b0, ADDR_ID, '0, data, acked);
    span = ack_time - start + 2.0 * period;
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_TAP_B + 8'd6 + 8'(i), 32'h0);
      if (last_transfer_cycles > normal_transfer_cycles) normal_transfer_cycles = last_transfer_cycles;
    end
    note($sformatf("reset sweeps over %0.1f ns, a transfer and its follower", span));
    sweep_sym_reset(1'b0, span);
    sweep_sym_reset(1'b1, span);
    note($sformatf("symbol reset sweeps: %0d transfers, %0d acknowledged after a symbol reset", transfers_acked, acks_across_reset));
    sweep_ctl_reset(1'b0, span);
    sweep_ctl_reset(1'b1, span);
    note($sformatf("control reset sweeps: %0d transfers interrupted", transfers_aborted));

    // a symbol reset just after reg_ack must not replay the acknowledged request
    for (int i = 0; i < 8; i++) begin
      real delay = 1.3 + 6.1 * real'(i);
      write_register(ADDR_TAP_B + 8'd3, 32'h0000_0007);
      sym_reset_after_ack = delay;
      write_register(ADDR_TAP_B + 8'd4, 32'h0011_0022);
      if (i % 2 != 0) write_register(ADDR_TAP_B + 8'd5, 32'h0033_0044);
      else read_register(ADDR_TAP_B + 8'd4, data);
      wait_symbol_domain();
      read_register(ADDR_TAP_B + 8'd4, data);
      read_register(ADDR_TAP_B + 8'd5, data);
    end

    // function after all of it
    bring_up(1, 96, 1'b0, 0);
    channel_from_plan(1, 0);
    loopback_run(PATTERN_FULL, 300);
  endtask

  // wait for a drive point whose ctl_clk edge lies in the given part of the sym_clk period
  task automatic wait_ctl_phase(int part, int parts);
    int guard = 0;
    forever begin
      real phase;
      ctl_cycle();
      phase = floor_mod(ctl_edge_time - period / 2.0, period);
      if (int'($floor(real'(parts) * phase / period)) == part) return;
      guard++;
      if (guard > 400) abort_run("no ctl_clk edge in the wanted phase");
    end
  endtask

  task automatic apply_deferred(int bank);
    logic [31:0] count;
    longint low;
    longint high;
    tx_defer = 1;
    write_register(ADDR_BANK, 32'(bank));
    low = switch_lows.size() > 0 ? switch_lows[0] : -1;
    high = switch_highs.size() > 0 ? switch_highs[0] : -1;
    read_register(ADDR_SWITCH_COUNT, count);
    note($sformatf("APPLY bank %0d: SWITCH_COUNT %0d, transfer spanned symbols %0d to %0d, %0d symbols checked after it",
                   bank, count, low, high, tx_pending.size()));
    tx_resolve(longint'(count));
  endtask

  task automatic test_banks();
    logic [31:0] count;
    int other;

    program_bank(1, 96);
    write_register(ADDR_BANK, 32'd1);
    write_register(ADDR_MODE, 32'd2);
    write_register(ADDR_CTRL, 32'd3);
    far_setup(2, 80);
    sym_wait(140);
    set_rx(SOURCE_FAR_END, PATTERN_FULL, -1);
    set_tx(PATTERN_FULL, -1);
    sym_wait(20);
    program_bank(0, 96);

    // APPLY at each sixteenth of the sym_clk period during full-rate traffic
    for (int part = 0; part < 16; part++) begin
      other = 1 - int'(shadow_bank[0]);
      wait_ctl_phase(part, 16);
      apply_deferred(other);
      program_bank(1 - other, 96);
    end

    // back-to-back APPLYs
    other = 1 - int'(shadow_bank[0]);
    tx_defer = 1;
    write_register(ADDR_BANK, 32'(other));
    write_register(ADDR_BANK, 32'(1 - other));
    read_register(ADDR_SWITCH_COUNT, count);
    tx_resolve(longint'(count));
    tx_defer = 1;
    write_register(ADDR_BANK, 32'(other));
    write_register(ADDR_BANK, 32'(1 - other));
    read_register(ADDR_SWITCH_COUNT, count);
    tx_resolve(longint'(count));

    // APPLY of the selected bank changes nothing
    write_register(ADDR_BANK, shadow_bank);
    read_register(ADDR_SWITCH_COUNT, count);

    // writes to the bank in use are refused
    write_register(tap_address(int'(shadow_bank[0]), 0), 32'h0100_0100);
    read_register(tap_address(int'(shadow_bank[0]), 0), count);
    read_register(ADDR_STATUS, count);
    if (!count[9]) fail("TAP_REFUSED not set");
    write_register(ADDR_STATUS, 32'h0000_0200);
    write_register(tap_address(1 - int'(shadow_bank[0]), L - 1), 32'h0007_03f9);
    read_register(tap_address(1 - int'(shadow_bank[0]), L - 1), count);

    // traffic stops with bank A in use, then APPLY B: A still holds X and X1
    if (shadow_bank[0]) apply_deferred(0);
    set_tx(PATTERN_OFF, 0);
    sym_wait(TX_PIPE + 4);
    write_register(ADDR_BANK, 32'd1);
    expect_register(ADDR_STATUS, 32'h0000_000e);
    write_register(ADDR_TAP_A, 32'h0005_0005);
    expect_register(ADDR_STATUS, 32'h0000_020e);
    set_tx(PATTERN_FULL, 1);
    wait_tx_done();
    write_register(ADDR_TAP_A, 32'h0006_0006);
    expect_register(ADDR_TAP_A, tap_word(plan_re[0][1], plan_im[0][1]));
    set_tx(PATTERN_FULL, 1);
    wait_tx_done();
    expect_register(ADDR_STATUS, 32'h0000_020a);
    write_register(ADDR_TAP_A, 32'h0007_0007);
    expect_register(ADDR_TAP_A, 32'h0007_0007);
    expect_register(ADDR_SWITCH_COUNT, 32'(switch_value));
    set_tx(PATTERN_FULL, 50);
    wait_tx_done();
    set_rx(SOURCE_FAR_END, PATTERN_OFF, 0);
    wait_rx_drained();
  endtask

  task automatic test_lms();
    logic [31:0] data;
    int estimate;
    bring_up(0, 160, 1'b1, 4);
    channel_from_plan(1, 4);
    statistics_restart();
    loopback_run(PATTERN_FULL, 1499);
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
    data = 32'(rx_model.lms_read(1));
    estimate = wrap_signed(int'(data[15:0]), 16);
    note($sformatf("LMS estimate of tap 1 (real part) %0d, receive input peak %0d", estimate, rx_input_peak));

    // cleared part way through a count, with the updater left on
    write_register(ADDR_LMS_CTRL, 32'h0000_0104);
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
    loopback_run(PATTERN_RANDOM, 503, 70);
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));

    // off while the decision history keeps shifting, then on with another step
    write_register(ADDR_CTRL, 32'd3);
    loopback_run(PATTERN_RANDOM, 500, 70);
    write_register(ADDR_LMS_CTRL, 32'd2);
    write_register(ADDR_CTRL, 32'd7);
    set_rx(SOURCE_LOOPBACK, PATTERN_OFF, 0);
    set_tx(PATTERN_FULL, 901);
    sym_wait(300);
    read_register(ADDR_LMS_EST, data);
    wait_tx_done();
    wait_rx_drained();
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
  endtask

  // The taps and then the words and noise of the noisy run come from restarted random streams,
  // and the run starts at a fixed block phase. Otherwise the register transfers before it, which
  // last a fixed number of ctl_clk cycles, would move the streams by a number of draws that
  // depends on the sym_clk period, and so would the decoding errors that the noise causes.
  task automatic test_noise();
    restart_random(1);
    bring_up(2, 96, 1'b1, 7);
    channel_from_plan(1, 0);
    channel_noise = 36;
    payload_compare = 0;
    statistics_restart();
    while (int'((sym_edge - e_edge) % BLOCK_LENGTH) != 0) @(posedge sym_clk);
    restart_random(2);
    loopback_run(PATTERN_FULL, 2500);
    $display("noise run: %0d of %0d decoded words differ from the sent ones", payload_mismatches, rx_out_count);
    if (payload_mismatches == 0) fail("the noise caused no decoding differences");
    if (rx_out_count != 2500) fail($sformatf("%0d decoded words for 2500 sent", rx_out_count));
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));

    // inputs on levels or halfway between them exercise the tie rules, in 256-QAM and 16-QAM
    far_ties = 1;
    set_rx(SOURCE_FAR_END, PATTERN_RANDOM, 1200, 90);
    wait_rx_drained();
    write_register(ADDR_CTRL, 32'd0);
    wait_rx_idle();
    write_register(ADDR_MODE, 32'd0);
    write_register(ADDR_CTRL, 32'd6);
    sym_wait(140);
    set_rx(SOURCE_FAR_END, PATTERN_FULL, 1200);
    wait_rx_drained();
    read_map(ADDR_LMS_EST, ADDR_LMS_EST + 8'(L - 1));
  endtask

  // Scan mode with scan_en low, where each reset synchronizer passes its pin straight through
  task automatic test_scan();
    @(negedge sym_clk);
    scan_mode = 1'b1;
    sym_wait(4);

    // symbol reset with the clock running, then block timing from the bypassed release
    #(period * 0.37);
    pulse_sym_reset(SYM_RESET_LOW);
    wait_symbol_domain();
    program_bank(1, 80);
    write_register(ADDR_BANK, 32'd1);
    write_register(ADDR_MODE, 32'd1);
    write_register(ADDR_CTRL, 32'd3);
    far_setup(1, 80);
    sym_wait(140);
    set_rx(SOURCE_FAR_END, PATTERN_FULL, -1);
    receive_enable_in_traffic(2, random_range(0, BLOCK_LENGTH - 1));

    // symbol reset with sym_clk stopped while decoded words stream out
    // Only a reset with no sym_clk edge inside can leave a register that lost its reset at a
    // stale value, and only scan mode, with the synchronizers bypassed, allows such a reset.
    sym_wait(100);
    if (rx_pld_valid !== 1'b1) bench_fail("no decoded words streaming at the stopped-clock reset");
    pulse_sym_reset_clock_stopped(SYM_RESET_LOW);
    wait_symbol_domain();
    set_rx(SOURCE_FAR_END, PATTERN_OFF, 0);
    sym_wait(RX_PIPE + 20);

    // noisy traffic right after it
    bring_up(2, 96, 1'b1, 7);
    channel_from_plan(1, 0);
    channel_noise = 40;
    payload_compare = 0;
    statistics_restart();
    loopback_run(PATTERN_FULL, 800);
    note($sformatf("noisy traffic after the reset: %0d of %0d decoded words differ from the sent ones",
                   payload_mismatches, rx_out_count));
    channel_noise = 0;
    payload_compare = 1;

    // block timing after the stopped-clock release
    write_register(ADDR_CTRL, 32'd3);
    far_setup(2, 96);
    set_rx(SOURCE_FAR_END, PATTERN_FULL, -1);
    receive_enable_in_traffic(2, random_range(0, BLOCK_LENGTH - 1));
    set_rx(SOURCE_FAR_END, PATTERN_OFF, 0);
    sym_wait(RX_PIPE + 10);
  endtask

  // ---------------------------------------------------------------------------
  // main

  task automatic initialize();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 7.518;
    // whole picoseconds in each half of sym_clk, as the simulator rounds them
    period = real'(2 * int'(period * 500.0)) / 1000.0;
    restart_random(0);
    // An even number of picoseconds, or an odd one where sym_clk rises at even ones (a half period
    // of 3 ns at 6.0 ns), keeps ctl_clk edges and drive points off sym_clk rising edges.
    ctl_phase = 2.0 * real'(1500 + (seed * 2719) % 8000) / 1000.0;
    if (int'(period * 500.0) % 2 == 0) ctl_phase += 0.001;
    ctl_period = pick_ctl_period();
    watchdog_ns = 4.0e6;

    error_count = 0;
    first_error = "";
    monitors_on = 0;
    outputs_checked = 0;
    ctl_edge_time = -1.0;
    ctl_drive_time = -1.0;
    ctl_edges = 0;
    ctl_high_edges = 0;
    ctl_reset_count = 0;
    sym_release_time = 0.0;
    ctl_release_time = 0.0;
    sym_edge = 0;
    sym_high_edges = 0;
    sym_clock_hold = 0;
    sym_episode = 1;
    models_running = 0;
    sym_deadline = 3.0 * period + 0.5;
    e_edge = 0;
    e_time = 0.0;
    tx_reset_seen = 0;
    rx_reset_seen = 0;
    tx_drive_valid = 0;
    tx_drive_data = 0;
    rx_drive_valid = 0;
    rx_drive_i = 0;
    rx_drive_q = 0;
    rx_drive_payload = 0;
    for (int s = 0; s < 8; s++) begin
      tx_slot_edge[s] = -1;
      tx_slot_valid[s] = 0;
      tx_slot_data[s] = 0;
      tx_slot_take[s] = 0;
    end
    tx_enable_state = 0;
    rx_enable_state = 0;
    tx_enable_before = 0;
    tx_enable_dropped = 0;
    tx_enable_taken = 0;
    tx_model = new();
    far_model = new();
    rx_model = new();
    tx_log.delete();
    tx_select = 0;
    x_bank_now = X_BANK_RESET;
    x_bank_prev = X_BANK_RESET;
    x_count = 0;
    tx_last_i = 0;
    tx_last_q = 0;
    tx_defer = 0;
    tx_pending.delete();
    switch_banks.delete();
    switch_lows.delete();
    switch_highs.delete();
    switch_known = 1;
    switch_value = 0;
    rx_expect_valid = 0;
    rx_expect_data = 0;
    rx_payloads.delete();
    rx_input_edges.delete();
    last_rx_in_edge = -100000;
    payload_compare = 1;
    rx_log.delete();
    rx_defer = 0;
    rx_window = 0;
    rx_enable_old = 0;
    rx_enable_new = 0;
    rx_window_first = 0;
    rx_window_last = 0;
    rx_defer_start = 0;
    rx_seen.delete();
    rx_queue_from = 0;
    statistics_restart();
    tx_first_time = 0.0;
    tx_last_time = 0.0;
    rx_first_time = 0.0;
    rx_last_time = 0.0;
    for (int k = 1; k <= L; k++) begin
      channel_re[k] = 0;
      channel_im[k] = 0;
      channel_history_i[k] = 0;
      channel_history_q[k] = 0;
      for (int b = 0; b < 2; b++) begin
        plan_re[b][k] = 0;
        plan_im[b][k] = 0;
      end
    end
    channel_noise = 0;
    far_ties = 0;
    for (int p = 0; p < 2; p++) begin
      traffic_pattern[p] = PATTERN_OFF;
      traffic_density[p] = 0;
      traffic_left[p] = 0;
      traffic_phase[p] = 0;
      traffic_burst[p] = 0;
      traffic_gap[p] = 0;
    end
    rx_source = SOURCE_NONE;
    loopback_valid = 0;
    loopback_i = 0;
    loopback_q = 0;
    loopback_payload = 0;
    shadow_ctrl = '0;
    shadow_mode = '0;
    shadow_bank = '0;
    shadow_step = '0;
    shadow_mode_refused = 0;
    shadow_tap_refused = 0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < L; k++) begin
        shadow_tap_re[b][k] = 0;
        shadow_tap_im[b][k] = 0;
        shadow_tap_uncertain[b][k] = 0;
        shadow_tap_other_re[b][k] = 0;
        shadow_tap_other_im[b][k] = 0;
      end
    end
    transfer_active = 0;
    transfer_write = 0;
    transfer_address = '0;
    transfer_data = '0;
    transfer_restart();
    transfer_start_count = 0;
    transfer_start_edge = 0;
    request_serial = 0;
    acknowledged_serial = 0;
    request_edge = 0;
    ack_previous = 0;
    ack_time = 0.0;
    last_transfer_cycles = 0;
    normal_transfer_cycles = 0;
    sym_reset_after_ack = -1.0;
    sym_resets_started = 0;
    last_read = '0;
    transfers_acked = 0;
    transfers_aborted = 0;
    acks_across_reset = 0;
    commands.delete();
    command_issued = 0;
    command_done = 0;
    command_rdata = '0;
    command_acked = 0;

    // ports
    sym_clk = 1'b0;
    ctl_clk = 1'b0;
    sym_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    tx_pld_valid = 1'b0;
    tx_pld_data = '0;
    rx_sym_valid = 1'b0;
    rx_sym_i = '0;
    rx_sym_q = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endtask

  initial begin : main
    initialize();
    fork
      run_sym_clock();
      run_ctl_clock();
      register_agent();
      begin
        #(watchdog_ns);
        abort_run($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
      end
    join_none

    // Both resets are low from time 0, then pulse once more. A start with every register at
    // zero or at random gives no falling edge at time 0, so only the second one reaches
    // registers behind clock gates, and outputs are judged only from then on.
    #(clear_of_ctl_edges(CTL_RESET_LOW + 20.0) - $realtime);
    monitors_on = 1;
    ctl_rst_n = 1'b1;
    #(clear_of_sym_edges(SYM_RESET_LOW + 20.0) - $realtime);
    sym_rst_n = 1'b1;
    wait_symbol_domain();
    sym_wait(8);
    fork
      pulse_sym_reset(SYM_RESET_LOW);
      pulse_ctl_reset(CTL_RESET_LOW);
      begin
        #(3.0 * period + 1.0);
        outputs_checked = 1;
      end
    join
    wait_symbol_domain();
    $display("test %s, seed %0d, sym_clk %0.3f ns, ctl_clk %0.3f ns at phase %0.3f ns", test_name, seed, period, ctl_period,
             ctl_phase);

    case (test_name)
      "workload": test_workload();
      "modes": test_modes();
      "gaps": test_gaps();
      "regs": test_regs();
      "resets": test_resets();
      "banks": test_banks();
      "lms": test_lms();
      "noise": test_noise();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    sym_wait(20);
    if (tx_defer) fail("bank switch left unresolved");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
