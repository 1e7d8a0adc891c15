// =============================================================================
// kit_cells_formal.v     Formal models of the kit cells in clock_reset
// =============================================================================

module DFFHQNx2_ASAP7_75t_SL (output QN, input CLK, input D);
  reg q = 1'b0;

  always @(posedge CLK) q <= D;

  assign QN = ~q;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output QN, input CLK, input D, input RESETN, input SETN);
  reg q = 1'b0;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) q <= 1'b0;
    else if (!SETN) q <= 1'b1;
    else q <= D;

  assign QN = ~q;
endmodule

module INVx1_ASAP7_75t_SL (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_SL (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
