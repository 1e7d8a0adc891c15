// =============================================================================
// reset_gates.v          Synchronous resets as mapped gates ahead of flops
// =============================================================================

// reset to 0
module \$_SDFF_PP0_ (input C, input R, input D, output Q);
  wire gated;
  AND2x2_ASAP7_75t_L reset_gate (.A(D), .B(~R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

// reset to 1
module \$_SDFF_PP1_ (input C, input R, input D, output Q);
  wire gated;
  OR2x2_ASAP7_75t_L reset_gate (.A(D), .B(R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

// reset over enable
module \$_SDFFE_PP0P_ (input C, input R, input E, input D, output Q);
  wire gated;
  AND2x2_ASAP7_75t_L reset_gate (.A(E ? D : Q), .B(~R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input C, input R, input E, input D, output Q);
  wire gated;
  OR2x2_ASAP7_75t_L reset_gate (.A(E ? D : Q), .B(R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

// reset only with enable
module \$_SDFFCE_PP0P_ (input C, input R, input E, input D, output Q);
  wire gated;
  AND2x2_ASAP7_75t_L reset_gate (.A(D), .B(~R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(E ? gated : Q), .Q(Q));
endmodule

module \$_SDFFCE_PP1P_ (input C, input R, input E, input D, output Q);
  wire gated;
  OR2x2_ASAP7_75t_L reset_gate (.A(D), .B(R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(E ? gated : Q), .Q(Q));
endmodule
