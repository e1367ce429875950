// Control side of the register port, in the ctl_clk domain.
// An idle port captures a request into held registers and raises the request
// level, then waits for the symbol side's acknowledge level, takes the read data,
// pulses reg_ack and drops the level. A new request is taken only once the
// acknowledge is seen low again and never at the two edges after reg_ack.
module thp_reg_port (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        sym_rst_n,
  input  logic        ack_level,
  input  logic [31:0] read_data,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        held_write,
  output logic [7:0]  held_address,
  output logic [31:0] held_write_data,
  output logic        hold_confirm
);

  logic        request_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [31:0] write_data_in;
  logic        ack_sync;
  logic        sym_reset_released;
  logic        hold;
  logic [1:0]  release_count;
  logic        acknowledge_allowed;
  logic        ack_previous;
  logic        capture;
  logic        complete;

  // input registers
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      request_in <= 1'b0;
      write_in <= 1'b0;
      address_in <= '0;
      write_data_in <= '0;
    end else begin
      request_in <= reg_req;
      write_in <= reg_write;
      address_in <= reg_addr;
      write_data_in <= reg_wdata;
    end
  end

  // synchronizers
  // The acknowledge resets to 1, so after a control reset the port first waits
  // for the symbol side to finish any access it started before the reset.
  thp_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(ctl_clk),
    .rst_n(ctl_rst_n),
    .d(ack_level),
    .q(ack_sync)
  );

  thp_sync #(
    .RESET_VALUE(1'b0)
  ) u_reset_pin_sync (
    .clk(ctl_clk),
    .rst_n(ctl_rst_n),
    .d(sym_rst_n),
    .q(sym_reset_released)
  );

  // acknowledge hold for symbol resets
  // The symbol side sees hold_confirm fall up to three sym_clk cycles late and
  // can still enter reset in that time, which this side only learns through its
  // own synchronizer. Acknowledges therefore stay off for three more edges.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      hold <= 1'b1;
      hold_confirm <= 1'b1;
      release_count <= 2'd3;
    end else begin
      hold <= ~sym_reset_released;
      hold_confirm <= hold;
      if (hold_confirm) begin
        release_count <= 2'd3;
      end else if (release_count != 2'd0) begin
        release_count <= release_count - 1'b1;
      end
    end
  end

  assign acknowledge_allowed = sym_reset_released & ~hold & ~hold_confirm & (release_count == 2'd0);

  // handshake
  // The input registers still hold the old request at the two edges after
  // reg_ack, so capture waits for both reg_ack and ack_previous to be low.
  assign capture = ~request_level & request_in & ~ack_sync & ~reg_ack & ~ack_previous;
  assign complete = request_level & ack_sync & acknowledge_allowed;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      ack_previous <= 1'b0;
    end else begin
      request_level <= capture | (request_level & ~complete);
      reg_ack <= complete;
      ack_previous <= reg_ack;
    end
  end

  // held request
  // No reset: a control reset clears capture, so a write already in flight
  // keeps its own address and data.
  always_ff @(posedge ctl_clk) begin
    if (capture) begin
      held_write <= write_in;
      held_address <= address_in;
      held_write_data <= write_data_in;
    end
  end

  // read data
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= read_data;
    end
  end

endmodule
