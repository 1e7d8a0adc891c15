// =============================================================================
// clock_reset.sv         Clock roots, dividers and reset synchronizers
// =============================================================================

module clock_reset (
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       core_rst_n,
  input  logic       half_rst_n,
  input  logic       quarter_rst_n,

  // clock roots and divider phase
  output logic       core_clock,
  output logic       half_clock,
  output logic       quarter_clock,
  output logic [1:0] phase,

  // synchronous resets, active high
  output logic       core_reset,
  output logic       half_reset,
  output logic       quarter_reset,

  // synchronizer outputs, asserted asynchronously
  output logic       core_gate_n,
  output logic       half_gate_n,
  output logic       quarter_gate_n
);

  // ===========================================================================
  // Core root
  // ===========================================================================

  clock_mux u_core_clock_mux (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (core_clock)
  );

  // ===========================================================================
  // Divider
  // ===========================================================================

  // The phase counter is never reset or reloaded, so no reset can shorten a
  // divided clock period. Any start value is a valid phase.
  logic [1:0] phase_next;

  assign phase_next = phase + 2'd1;

  always_ff @(posedge core_clock) begin
    phase <= phase_next;
  end

  // Each retiming flop samples the counter's next state, so its inverted
  // output rises on the edge where phase becomes 0 (both) or 2 (half only).
  logic half_divided;
  logic quarter_divided;

  clock_divider_flop u_half_divider (
    .clock (core_clock),
    .d     (phase_next[0]),
    .qn    (half_divided)
  );

  clock_divider_flop u_quarter_divider (
    .clock (core_clock),
    .d     (phase_next[1]),
    .qn    (quarter_divided)
  );

  // ===========================================================================
  // Divided roots
  // ===========================================================================

  clock_mux u_half_clock_mux (
    .functional_clock (half_divided),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (half_clock)
  );

  clock_mux u_quarter_clock_mux (
    .functional_clock (quarter_divided),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (quarter_clock)
  );

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================

  logic half_clear_n;
  logic quarter_clear_n;

  assign half_clear_n    = half_rst_n & core_rst_n;
  assign quarter_clear_n = quarter_rst_n & core_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clock   (core_clock),
    .clear_n (core_rst_n),
    .reset_n (core_gate_n)
  );

  reset_synchronizer u_half_reset_sync (
    .clock   (half_clock),
    .clear_n (half_clear_n),
    .reset_n (half_gate_n)
  );

  reset_synchronizer u_quarter_reset_sync (
    .clock   (quarter_clock),
    .clear_n (quarter_clear_n),
    .reset_n (quarter_gate_n)
  );

  // ===========================================================================
  // Core reset
  // ===========================================================================

  // Release only on the edge where phase becomes 0, where both divided clocks
  // rise. The divider keeps its phase through every reset.
  always_ff @(posedge core_clock) begin
    if (!core_gate_n) begin
      core_reset <= 1'b1;
    end else if (phase == 2'd3) begin
      core_reset <= 1'b0;
    end
  end

  // ===========================================================================
  // Divided resets
  // ===========================================================================

  // The divided domains see core_reset through a copy one core edge late.
  // core_reset is released on a divided clock edge, where a simulator may let
  // the derived clock see the new value. The copy is released on the next odd
  // phase instead, so silicon and simulation leave reset on the same edge.
  logic divided_hold;

  always_ff @(posedge core_clock) begin
    divided_hold <= core_reset;
  end

  always_ff @(posedge half_clock) begin
    half_reset <= ~half_gate_n | divided_hold;
  end

  always_ff @(posedge quarter_clock) begin
    quarter_reset <= ~quarter_gate_n | divided_hold;
  end

endmodule
