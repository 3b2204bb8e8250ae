// ============================================================================
// cells_banned.v
// Netlist with banned and unlisted cells
// ============================================================================

module cells_leaf (input a, input b, output y);
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(y));
  INVxp33_ASAP7_75t_SL u_weak (.A(a), .Y());
endmodule

module cells_top (input clk, input a, input b, input c, output y, output s, output q);
  wire n1, n2, co;

  cells_leaf u_leaf (.a(a), .b(b), .y(n1));
  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(c), .CON(co), .SN(s));
  AOI31xp67_ASAP7_75t_L \u_ctrl.sel_reg[3]  (.A1(a), .A2(b), .A3(c), .B(n1), .Y(n2));
  BUFx4f_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y());
  DFHV2Xx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  assign y = n2;
endmodule
