module ecr_top (core_clk);
 input core_clk;

 ecr_partition u_part0 (.core_clk(core_clk));
 ecr_partition u_part1 (.core_clk(core_clk));
 ecr_partition u_part2 (.core_clk(core_clk));
 ecr_partition u_part3 (.core_clk(core_clk));
 ecr_partition u_part4 (.core_clk(core_clk));
 ecr_partition u_part5 (.core_clk(core_clk));
endmodule
