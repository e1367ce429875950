// Scan shift through all eight chains of a thp_codec netlist at once
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 20.0;
  localparam int TAIL = 64;

  logic        sym_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         rx_pld_valid;
  wire  [6:0]  rx_pld_data;
  wire         tx_sym_valid;
  wire  [9:0]  tx_sym_i;
  wire  [9:0]  tx_sym_q;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // Shift mode. The resets stay released because scan_mode passes the reset pins straight to
  // every flop, so a low pin would clear the chains.
  thp_codec dut (
    .tx_pld_valid(1'b0),
    .tx_pld_data(7'd0),
    .rx_pld_valid(rx_pld_valid),
    .rx_pld_data(rx_pld_data),
    .tx_sym_valid(tx_sym_valid),
    .tx_sym_i(tx_sym_i),
    .tx_sym_q(tx_sym_q),
    .rx_sym_valid(1'b0),
    .rx_sym_i(12'd0),
    .rx_sym_q(12'd0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sym_clk(sym_clk),
    .ctl_clk(ctl_clk),
    .sym_rst_n(1'b1),
    .ctl_rst_n(1'b1)
  );

  // shift mode clocks, both 40 ns and in phase
  always #(HALF_PERIOD) begin
    sym_clk = ~sym_clk;
    ctl_clk = ~ctl_clk;
  end

  int lengths[CHAINS];

  // chain lengths from the file named by +chains=
  task automatic read_chains();
    string path;
    string line;
    int file;
    int index;
    int length;
    int found;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    foreach (lengths[i]) lengths[i] = 0;
    found = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d", index, length) != 2) continue;
      if (index < 0 || index >= CHAINS || length <= 0) $fatal(1, "bad line in %s: %s", path, line);
      lengths[index] = length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "%s lists %0d chains, expected %0d", path, found, CHAINS);
  endtask

  // Each chain shifts a PRBS-15 stream from its own seed. Any error in a chain's length
  // shifts the stream against itself, which a maximal-length sequence never matches over
  // 15 bits, and the seeds keep two swapped chains apart.
  function automatic logic [14:0] seed(int chain);
    return 15'h0001 + 15'(chain) * 15'h0a5b;
  endfunction

  function automatic logic [14:0] advance(logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  // Bit n of a stream is applied before rising edge n and must leave the chain after edge
  // n + length - 1. A second generator per chain, started that many edges late, gives it.
  initial begin
    logic [14:0] driven[CHAINS];
    logic [14:0] expected[CHAINS];
    int longest;
    int cycles;
    int checked[CHAINS];
    int errors[CHAINS];
    int failed_chains;

    read_chains();
    longest = 0;
    foreach (lengths[i]) if (lengths[i] > longest) longest = lengths[i];
    cycles = longest + TAIL;
    $display("shift: %0d cycles of 40 ns", cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain] = seed(chain);
      expected[chain] = seed(chain);
      checked[chain] = 0;
      errors[chain] = 0;
      scan_in[chain] = driven[chain][14];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge sym_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[chain][14]) begin
            if (errors[chain] < 5)
              $display("chain %0d: edge %0d, scan_out %b, expected %b (bit %0d)", chain, cycle,
                       scan_out[chain], expected[chain][14], cycle - lengths[chain] + 1);
            errors[chain]++;
          end
          expected[chain] = advance(expected[chain]);
        end
        driven[chain] = advance(driven[chain]);
        scan_in[chain] = driven[chain][14];
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, lengths[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < TAIL) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("%0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
