// =============================================================================
// global_clock.v         Formal clock and first step for slang miters
// =============================================================================

module global_clock (
  output reg clock,
  output reg started
);

  initial clock   = 1'b0;
  initial started = 1'b0;

  always @($global_clock) clock <= !clock;
  always @($global_clock) started <= 1'b1;

endmodule
