module case_top (input core_clk, input data, output out);
  wire launched;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(data), .QN(launched));
  ecr_partition u_part0 (.core_clk(core_clk), .data_in(launched));
  assign out = launched;
endmodule
