// Reset synchronizer
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1_n;
  logic stage2_n;

  // Clear both stages at once, release after two edges
  // The stages are the kit's flop with asynchronous set and reset, instantiated like the clock
  // gate's cell, so that every tool models the clear as the cell does. Each stage gives QN.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (~stage1_n),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  assign rst_n_sync = ~stage2_n;

endmodule
