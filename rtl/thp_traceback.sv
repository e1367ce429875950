// Merge and decode traceback with the label buffer
//
// Both tracebacks walk one captured word a cycle, from address 63 down to 0.
// The merge starts each block from the best state. Its final state, left in
// the merge register, starts the decode of the block before in the same cycle
// as the merge starts the next block. The decode writes each word's label into
// a 64-entry buffer whose order flips every block, so the forward read takes
// each old label out in the cycle the new one is written.
module thp_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  best_state,
  input  logic        block_start,
  input  logic [5:0]  buffer_index,
  input  logic        merge_valid,
  input  logic [15:0] merge_decision,
  input  logic        decode_valid,
  input  logic [15:0] decode_decision,
  output logic [2:0]  forward_label
);

  // Predecessor of a state for a decision d = (x2, x1)
  function automatic logic [2:0] predecessor(input logic [2:0] state,
                                             input logic [1:0] decision);
    return {state[1] ^ decision[1], state[0] ^ decision[0], state[2]};
  endfunction

  logic [7:0][1:0] merge_decisions;
  logic [7:0][1:0] decode_decisions;
  logic [2:0]      merge_state;
  logic [2:0]      decode_state;
  logic [2:0]      merge_current;
  logic [2:0]      decode_current;
  logic [1:0]      merge_choice;
  logic [1:0]      decode_choice;
  logic [2:0]      decode_label;

  // Merge traceback
  assign merge_current = block_start ? best_state : merge_state;
  assign merge_decisions = merge_decision;
  assign merge_choice = merge_decisions[merge_current];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_state <= '0;
    end else if (merge_valid) begin
      merge_state <= predecessor(merge_current, merge_choice);
    end else begin
      merge_state <= merge_current;
    end
  end

  // Decode traceback
  assign decode_current = block_start ? merge_state : decode_state;
  assign decode_decisions = decode_decision;
  assign decode_choice = decode_decisions[decode_current];
  assign decode_label = {decode_choice, decode_current[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_state <= '0;
    end else if (decode_valid) begin
      decode_state <= predecessor(decode_current, decode_choice);
    end else begin
      decode_state <= decode_current;
    end
  end

  // Label buffer
  logic [63:0][2:0] label_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_buffer <= '0;
    end else begin
      label_buffer[buffer_index] <= decode_label;
    end
  end

  assign forward_label = label_buffer[buffer_index];

endmodule
