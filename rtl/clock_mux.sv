// =============================================================================
// clock_mux.sv           Scan clock mux at a clock root
// =============================================================================

module clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic clock
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_SL u_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (functional_clock),
    .A2 (scan_mode_n),
    .B1 (scan_clock),
    .B2 (scan_mode),
    .Y  (clock)
  );

endmodule
