module puw (clk, scan_in, depth_valid);
  input clk;
  input [7:0] scan_in;
  output depth_valid;
  sg13g2_dfrbpq_1 \u_rst_sync.stage1_q_reg  (.CLK(clk));
  sg13g2_dfrbpq_1 \u_out.valid_reg  (.CLK(clk), .Q(depth_valid));
endmodule
