module ecr_top (core_clk,
    fabric_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input fabric_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire h0;
 wire p0;
 wire l0;
 wire p1;
 wire l1;
 wire s0;
 wire s1;
 wire t0;
 wire u_lockup_to_fabric_clk_q;
 wire t1;
 wire unused0;
 wire unused1;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(h0));
 ecr_partition u_part0 (.core_clk(core_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({1'b0,
    h0}),
    .scan_out({unused0,
    p0}));
 DLLx1_ASAP7_75t_R \g_chain[0].u_lockup_0.u_cell  (.CLK(core_clk),
    .D(p0),
    .Q(l0));
 ecr_partition u_part1 (.core_clk(core_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({l0,
    1'b0}),
    .scan_out({p1,
    unused1}));
 DLLx1_ASAP7_75t_R \g_chain[0].u_lockup_2.u_cell  (.CLK(core_clk),
    .D(p1),
    .Q(l1));
 SDFHx1_ASAP7_75t_R \u_spine.held[0]$_DFF_P_  (.CLK(core_clk),
    .D(s1),
    .QN(s0),
    .SE(scan_en),
    .SI(l1));
 SDFHx1_ASAP7_75t_R \u_spine.held[1]$_DFF_P_  (.CLK(core_clk),
    .D(s0),
    .QN(s1),
    .SE(scan_en),
    .SI(s0));
 SDFHx1_ASAP7_75t_R \u_regs.mode$_DFF_P_  (.CLK(core_clk),
    .D(t1),
    .QN(t0),
    .SE(scan_en),
    .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R u_lockup_to_fabric_clk (.CLK(core_clk),
    .D(t0),
    .Q(u_lockup_to_fabric_clk_q));
 SDFHx1_ASAP7_75t_R \u_bridge.held$_DFF_P_  (.CLK(fabric_clk),
    .D(t0),
    .QN(t1),
    .SE(scan_en),
    .SI(u_lockup_to_fabric_clk_q));
 assign scan_out[0] = s1;
 assign scan_out[1] = t1;
endmodule
