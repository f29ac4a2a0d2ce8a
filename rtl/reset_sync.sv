// Reset synchronizer that asserts with its pin and releases on the second clock edge after it
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first_n;

  // The kit's flops with asynchronous set and reset have QN alone. The first stage is reset by the pin and
  // then loads a one, so its QN falls one edge after the release. The second is set by the pin and loads the
  // first stage's QN, so its QN is low at once and rises one edge later.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_sync_n)
  );

endmodule
