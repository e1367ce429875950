// Four-state reset check of a thp_codec netlist from an unknown start
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime SYM_HALF_PERIOD = 3.759;
  localparam realtime CTL_HALF_PERIOD = 10.0;
  localparam realtime SYM_RESET_LENGTH = 200.0;
  localparam realtime CTL_RESET_LENGTH = 80.0;
  localparam realtime RESET_START = 2.0;

  logic        sym_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        sym_rst_n = 1'b1;
  logic        ctl_rst_n = 1'b1;
  wire  [7:0]  scan_out;
  wire         rx_pld_valid;
  wire  [6:0]  rx_pld_data;
  wire         tx_sym_valid;
  wire  [9:0]  tx_sym_i;
  wire  [9:0]  tx_sym_q;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // idle inputs, functional mode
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .sym_clk(sym_clk),
    .ctl_clk(ctl_clk),
    .sym_rst_n(sym_rst_n),
    .ctl_rst_n(ctl_rst_n)
  );

  always #(SYM_HALF_PERIOD) sym_clk = ~sym_clk;
  always #(CTL_HALF_PERIOD) ctl_clk = ~ctl_clk;

  int checks = 0;
  int failures = 0;

  // One output: it must be known and, where the specification gives a reset value, equal it.
  task automatic expect_output(string name, logic [31:0] value, int width, bit must_be_zero);
    logic [31:0] mask;
    string bits;
    mask = (width == 32) ? '1 : (32'd1 << width) - 1;
    checks++;
    if ($isunknown(value & mask) || (must_be_zero && (value & mask) != 0)) begin
      failures++;
      if (failures <= 20) begin
        bits = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
          bits = {bits, $sformatf("%b", value[bit_index])};
        $display("%0.1f ns: %s is %s, expected %s", $realtime, name, bits,
                 must_be_zero ? "0" : "a known value");
      end
    end
  endtask

  function automatic bit any_known(logic [28:0] value);
    foreach (value[i]) if (!$isunknown(value[i])) return 1'b1;
    return 1'b0;
  endfunction

  // The reset values: the valids and reg_ack low, rx_pld_data 0 while not valid,
  // reg_rdata cleared by ctl_rst_n, tx_sym_i and tx_sym_q holding the last precoded symbol,
  // which reset clears.
  // scan_out only has to be known, since it shows the last flop of each chain.
  task automatic check_symbol_outputs();
    expect_output("tx_sym_valid", 32'(tx_sym_valid), 1, 1);
    expect_output("rx_pld_valid", 32'(rx_pld_valid), 1, 1);
    expect_output("rx_pld_data", 32'(rx_pld_data), 7, 1);
    expect_output("tx_sym_i", 32'(tx_sym_i), 10, 1);
    expect_output("tx_sym_q", 32'(tx_sym_q), 10, 1);
    expect_output("scan_out[6:0]", 32'(scan_out[6:0]), 7, 0);
  endtask

  task automatic check_control_outputs();
    expect_output("reg_ack", 32'(reg_ack), 1, 1);
    expect_output("reg_rdata", reg_rdata, 32, 1);
    expect_output("scan_out[7]", 32'(scan_out[7]), 1, 0);
  endtask

  // Both resets are asserted at RESET_START for their minimum lengths. Before that every output
  // must be unknown, which shows that the run starts from an unknown state.
  initial begin
    #(RESET_START) ctl_rst_n = 1'b0;
    #(CTL_RESET_LENGTH) ctl_rst_n = 1'b1;
  end

  initial begin
    #(RESET_START) sym_rst_n = 1'b0;
    #(SYM_RESET_LENGTH) sym_rst_n = 1'b1;
  end

  // The control reset asserts asynchronously, so its outputs are checked from 1 ns after it.
  initial begin
    #1;
    if (!$isunknown({reg_ack, reg_rdata})) begin
      failures++;
      $display("control outputs are known at 1 ns, before any reset, so the start was not unknown");
    end
    #(RESET_START);
    check_control_outputs();
    forever begin
      @(negedge ctl_clk);
      check_control_outputs();
    end
  end

  // The symbol reset asserts through the hold handshake, within three sym_clk cycles while
  // ctl_rst_n is low. It clears every output register at once, so the outputs are checked as
  // soon as any of them is known, which catches an output register that lost its reset and
  // only takes a known value one edge later.
  initial begin
    int edges;
    #1;
    if (!$isunknown({tx_sym_valid, rx_pld_valid, rx_pld_data, tx_sym_i, tx_sym_q})) begin
      failures++;
      $display("outputs are known at 1 ns, before any reset, so the start was not unknown");
    end
    #(RESET_START);

    // With both resets asserted together the symbol reset acts at once, so the outputs are
    // checked 1 ns after it, before the first sym_clk edge.
    if (any_known({tx_sym_valid, rx_pld_valid, rx_pld_data, tx_sym_i, tx_sym_q}))
      check_symbol_outputs();
    edges = 0;
    forever begin
      @(negedge sym_clk);
      edges++;
      if (edges >= 3 || any_known({tx_sym_valid, rx_pld_valid, rx_pld_data, tx_sym_i, tx_sym_q}))
        check_symbol_outputs();
    end
  end

  // The run covers several turns of the survivor memories, whose words start unknown.
  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    #(RESET_START + SYM_RESET_LENGTH);
    repeat (cycles) @(posedge sym_clk);
    #1;
    $display("%0d output checks after %0d symbol cycles out of reset, %0d failed", checks, cycles,
             failures);
    if (failures != 0 || checks == 0) begin
      $error("outputs unknown or not at their reset values");
      $display("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
