// ============================================================================
// cells_clean.v
// Netlist with approved cells only
// ============================================================================

module cells_clean (input clk, input a, input b, output y, output q);
  wire n1;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AO31x2_ASAP7_75t_R u_andor (.A1(a), .A2(b), .A3(n1), .B(a), .Y(y));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n1), .QN(q));
  fakeram_32x46 u_table (.clk(clk), .ce_in(a), .we_in(b), .addr_in(5'd0), .wd_in(46'd0), .rd_out());
endmodule
