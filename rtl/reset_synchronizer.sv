// =============================================================================
// reset_synchronizer.sv  Two-stage reset synchronizer
// =============================================================================

module reset_synchronizer (
  input  logic clock,
  input  logic clear_n,
  output logic reset_n
);

  logic first_n;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clock),
    .D      (1'b1),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  // The cell has only an inverted output, so the second stage is set rather
  // than cleared. Its QN is then the active-low reset, cleared at once by
  // clear_n and released on the second clock edge.
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clock),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (reset_n)
  );

endmodule
