// =============================================================================
// clock_divider_flop.sv  Retiming flop that drives a divided clock root
// =============================================================================

module clock_divider_flop (
  input  logic clock,
  input  logic d,
  output logic qn
);

  DFFHQNx2_ASAP7_75t_SL u_cell (
    .CLK (clock),
    .D   (d),
    .QN  (qn)
  );

endmodule
