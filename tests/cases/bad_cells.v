// Holds a four-input NAND and a delay cell, which the cell list excludes
module bad_cells (clk, a, b, c, d, q);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire high;

  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_dlygate4sd3_1 u_hold (.A(n1), .X(n2));
  sg13g2_inv_1 u_inv (.A(n2), .Y(n3));
  sg13g2_tiehi u_tie (.L_HI(high));
  sg13g2_dfrbpq_1 \u_q_reg[0] (.CLK(clk), .D(n3), .RESET_B(high), .Q(q));
endmodule
