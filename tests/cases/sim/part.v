module ecr_partition (core_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 SDFHx1_ASAP7_75t_R \first[0]$_DFF_P_  (.CLK(core_clk),
    .D(n1),
    .QN(n0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \first[1]$_DFF_P_  (.CLK(core_clk),
    .D(n0),
    .QN(n1),
    .SE(scan_en),
    .SI(n0));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(n1),
    .Y(n2));
 SDFHx1_ASAP7_75t_L \first[2]$_DFF_P_  (.CLK(core_clk),
    .D(n2),
    .QN(n3),
    .SE(scan_en),
    .SI(n2));
 SDFHx1_ASAP7_75t_R \second[0]$_DFF_P_  (.CLK(core_clk),
    .D(test_mode),
    .QN(n4),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R rebuffer2 (.A(n4),
    .Y(n5));
 SDFHx1_ASAP7_75t_R \second[1]$_DFF_P_  (.CLK(core_clk),
    .D(n4),
    .QN(n6),
    .SE(scan_en),
    .SI(n5));
 assign scan_out[0] = n3;
 assign scan_out[1] = n6;
endmodule
