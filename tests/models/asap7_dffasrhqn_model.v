// Model of the kit's flop with asynchronous set and reset, written from its Liberty function, for the benches
// that hold the top's RTL around a partition

// Low SETN clears IQN and low RESETN presets it, with the clear taking both; QN is IQN, which takes !D at the
// rising CLK.
module DFFASRHQNx1_ASAP7_75t_L (input wire CLK, input wire D, input wire RESETN, input wire SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end
endmodule
