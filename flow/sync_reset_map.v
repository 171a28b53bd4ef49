// ============================================================================
// sync_reset_map.v : synchronous reset kept at the flop's D pin
// ============================================================================
// Techmap file read by flow/synth.tcl before the flops are mapped. A flop
// with an active-low synchronous reset gets its reset from a kit gate that
// ABC cannot take apart: an AND2 for reset value 0, a NAND2 of the inverted
// next state for reset value 1. ABC would otherwise fold the reset into the
// next-state logic, where a four-state simulation of the netlist can leave
// the flop unknown through a reset cycle although the logic gives the reset
// value for every state. The flop keeps the cell's name.

(* techmap_celltype = "$_SDFF_PN0_" *)
module sync_reset_sdff_pn0 (input C, input R, input D, output Q);
  wire reset_d;
  AND2x2_ASAP7_75t_L sync_reset_gate (.A(R), .B(D), .Y(reset_d));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(reset_d), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PN1_" *)
module sync_reset_sdff_pn1 (input C, input R, input D, output Q);
  wire next_n;
  wire reset_d;
  \$_NOT_ next_inverter (.A(D), .Y(next_n));
  NAND2x1_ASAP7_75t_L sync_reset_gate (.A(R), .B(next_n), .Y(reset_d));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(reset_d), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PN0P_" *)
module sync_reset_sdffe_pn0p (input C, input R, input E, input D, output Q);
  wire next_d;
  wire reset_d;
  \$_MUX_ enable_mux (.A(Q), .B(D), .S(E), .Y(next_d));
  AND2x2_ASAP7_75t_L sync_reset_gate (.A(R), .B(next_d), .Y(reset_d));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(reset_d), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PN1P_" *)
module sync_reset_sdffe_pn1p (input C, input R, input E, input D, output Q);
  wire next_d;
  wire next_n;
  wire reset_d;
  \$_MUX_ enable_mux (.A(Q), .B(D), .S(E), .Y(next_d));
  \$_NOT_ next_inverter (.A(next_d), .Y(next_n));
  NAND2x1_ASAP7_75t_L sync_reset_gate (.A(R), .B(next_n), .Y(reset_d));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(reset_d), .Q(Q));
endmodule
