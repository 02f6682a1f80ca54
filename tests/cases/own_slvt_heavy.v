// ============================================================================
// own_slvt_heavy.v : partition netlist with too many SLVT cells
// ============================================================================

// Three of the seven logic cells are SLVT (42.9%). The fill and decap cells
// are SLVT too but count as physical-only, and the SRAM is a macro.

module stage (clk, d, q);
  input clk;
  input d;
  output q;

  wire mid;

  DFFHQNx1_ASAP7_75t_L hold_reg (.CLK(clk), .D(d), .QN(mid));
  INVx1_ASAP7_75t_SL invert (.A(mid), .Y(q));
endmodule

module rsc_part (clk_core, in_a, in_b, out_a, out_b);
  input clk_core;
  input in_a;
  input in_b;
  output out_a;
  output out_b;

  wire mid_a;
  wire mid_b;

  stage first (.clk(clk_core), .d(in_a), .q(mid_a));
  stage second (.clk(clk_core), .d(in_b), .q(mid_b));
  BUFx2_ASAP7_75t_R drive_a (.A(mid_a), .Y(out_a));
  BUFx2_ASAP7_75t_SL drive_b (.A(mid_b), .Y(out_b));
  TIELOx1_ASAP7_75t_R tie ();
  fakeram7_256x32 log_sram ();
  FILLER_ASAP7_75t_SL fill_0 ();
  DECAPx2_ASAP7_75t_SL decap_0 ();
  TAPCELL_ASAP7_75t_SL tap_0 ();
endmodule
