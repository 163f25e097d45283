module flat_block (core_clk, d_in, d_out);
 input core_clk;
 input d_in;
 output d_out;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 BUFx2_ASAP7_75t_R b0 (.A(d_in), .Y(n0));
 BUFx2_ASAP7_75t_R b1 (.A(n0), .Y(n1));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(core_clk), .D(n1), .QN(n2));
 BUFx2_ASAP7_75t_R b2 (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(core_clk), .D(n3), .QN(n4));
 INVx1_ASAP7_75t_R i0 (.A(n4), .Y(d_out));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
