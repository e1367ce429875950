// Survivor memory control
//
// Every cycle one ACS word goes through the write register into one of five
// 64-word banks, which take turns over free-running 64-cycle periods: write,
// merge traceback, idle, decode traceback and forward read. Every bank that is
// read in a slot is read at the same edge as the write of that slot, and its
// data is captured one edge later. The captured words are then steered to the
// traceback and the payload output by the role of their bank.
module thp_survivor_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acs_valid,
  input  logic [15:0] acs_decision,
  input  logic [39:0] acs_point,
  input  logic        rx_enable,
  output logic        metric_copy,
  output logic        block_start,
  output logic [5:0]  buffer_index,
  output logic        merge_valid,
  output logic [15:0] merge_decision,
  output logic        decode_valid,
  output logic [15:0] decode_decision,
  output logic        forward_valid,
  output logic [39:0] forward_point
);

  import thp_pkg::*;

  localparam int BANKS = BANK_COUNT;
  localparam int WORD_WIDTH = 57;
  localparam int VALID_BIT = 56;

  // One-hot bank a given distance behind the write bank
  function automatic logic [BANKS-1:0] behind(input logic [BANKS-1:0] write_bank,
                                              input int distance);
    logic [BANKS-1:0] result;
    for (int bank = 0; bank < BANKS; bank++) begin
      result[bank] = write_bank[(bank + distance) % BANKS];
    end
    return result;
  endfunction

  // Macro channel of a bank (bank 0 below the stack, then banks 1 and 2, then 3 and 4)
  function automatic int channel_of(input int bank);
    return (bank + 1) / 2;
  endfunction

  // Slot counter
  //
  // The counter describes the word in the write register. It resets to two
  // words before the first one, so word 0 enters the write register at the
  // second edge at which the registers load after reset.
  logic                 started;
  logic [5:0]           slot;
  logic [BANKS-1:0]     write_bank;
  logic                 period_parity;
  logic [5:0]           next_slot;
  logic [BANKS-1:0]     next_write_bank;
  logic                 next_parity;

  always_comb begin
    next_slot = slot + 6'd1;
    next_write_bank = write_bank;
    next_parity = period_parity;
    if (slot == 6'd63) begin
      next_write_bank = {write_bank[BANKS-2:0], write_bank[BANKS-1]};
      next_parity = ~period_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      slot <= 6'd62;
      write_bank <= {1'b1, {(BANKS-1){1'b0}}};
      period_parity <= 1'b1;
    end else begin
      started <= 1'b1;
      slot <= next_slot;
      write_bank <= next_write_bank;
      period_parity <= next_parity;
    end
  end

  // Copy of the state metrics after the last word of each block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_copy <= 1'b0;
    end else begin
      metric_copy <= (slot == 6'd61);
    end
  end

  // Block enable flags
  //
  // A block is enabled if the receive enable was set when its first word was
  // taken, six edges before its first write edge. Words taken just before a
  // disable therefore still drain out.
  logic [5:0]       enable_delay;
  logic [BANKS-1:0] block_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delay <= '0;
      block_enabled <= '0;
    end else begin
      enable_delay <= {enable_delay[4:0], rx_enable};
      if (slot == 6'd0) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (write_bank[bank]) begin
            block_enabled[bank] <= enable_delay[5];
          end
        end
      end
    end
  end

  // Write register, one copy per macro channel
  logic [2:0][WORD_WIDTH-1:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      for (int channel = 0; channel < 3; channel++) begin
        write_word[channel] <= {acs_valid, acs_point, acs_decision};
      end
    end
  end

  // Bank address and enables
  //
  // The traceback banks count down. No bank is enabled before the first
  // word, so nothing is written at the edge before it.
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0][5:0] bank_address;
  logic [BANKS-1:0]      next_idle;
  logic [BANKS-1:0]      next_ascending;

  assign next_idle = behind(next_write_bank, 2);
  assign next_ascending = next_write_bank | behind(next_write_bank, 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_address <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_enable[bank] <= started & ~next_idle[bank];
        bank_write[bank] <= started & next_write_bank[bank];
        bank_address[bank] <= next_ascending[bank] ? next_slot : ~next_slot;
      end
    end
  end

  // Banks
  logic [BANKS-1:0][63:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    thp_survivor_ram u_ram (
      .clk          (clk),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   ({7'b0, write_word[channel_of(bank)]}),
      .read_data    (read_data[bank])
    );
  end

  // Slot of the read edge
  logic [5:0]       read_slot;
  logic [BANKS-1:0] read_write_bank;
  logic             read_parity;
  logic             read_forward_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_write_bank <= '0;
      read_parity <= 1'b0;
      read_forward_enabled <= 1'b0;
    end else begin
      read_slot <= slot;
      read_write_bank <= write_bank;
      read_parity <= period_parity;
      read_forward_enabled <= |(block_enabled & behind(write_bank, 4));
    end
  end

  // Capture registers and role selects
  //
  // The capture registers load every cycle, straight from the macro pins,
  // because the read path leaves no room for a multiplexer in front of them.
  logic [BANKS-1:0][WORD_WIDTH-1:0] capture_word;
  logic [BANKS-1:0]                 merge_select;
  logic [BANKS-1:0]                 decode_select;
  logic [BANKS-1:0]                 forward_select;
  logic                             forward_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_word <= '0;
      merge_select <= '0;
      decode_select <= '0;
      forward_select <= '0;
      forward_enabled <= 1'b0;
      block_start <= 1'b0;
      buffer_index <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        capture_word[bank] <= read_data[bank][WORD_WIDTH-1:0];
      end
      merge_select <= behind(read_write_bank, 1);
      decode_select <= behind(read_write_bank, 3);
      forward_select <= behind(read_write_bank, 4);
      forward_enabled <= read_forward_enabled;
      block_start <= (read_slot == 6'd0);
      buffer_index <= read_parity ? ~read_slot : read_slot;
    end
  end

  // Role multiplexers
  always_comb begin
    merge_valid = 1'b0;
    merge_decision = '0;
    decode_valid = 1'b0;
    decode_decision = '0;
    forward_valid = 1'b0;
    forward_point = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merge_valid |= merge_select[bank] & capture_word[bank][VALID_BIT];
      merge_decision |= {16{merge_select[bank]}} & capture_word[bank][15:0];
      decode_valid |= decode_select[bank] & capture_word[bank][VALID_BIT];
      decode_decision |= {16{decode_select[bank]}} & capture_word[bank][15:0];
      forward_valid |= forward_select[bank] & capture_word[bank][VALID_BIT];
      forward_point |= {40{forward_select[bank]}} & capture_word[bank][55:16];
    end
    forward_valid &= forward_enabled;
  end

  // Schedule checks
  //
  // The checks also read the reset, to stay quiet while it is unknown at power-up.
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk) begin
    if (rst_n && started) begin
      assert ($countones(write_bank) == 1);
      assert (bank_enable == '0 || $countones(bank_enable) == 4);
      assert ((bank_write & ~bank_enable) == '0 && $countones(bank_write) <= 1);
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
