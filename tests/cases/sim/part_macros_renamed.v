module ecr_partition (core_clk);
 input core_clk;

 fakeregfile_128x64 \u_memory0.u_macro  (.rclk(core_clk),
    .wclk(core_clk));
 fakeregfile_128x64 \u_memory1.u_macro  (.rclk(core_clk),
    .wclk(core_clk));
 fakeregfile_128x64 \u_memory2.u_macro  (.rclk(core_clk),
    .wclk(core_clk));
 fakeregfile_128x64 \u_memory3.u_macro  (.rclk(core_clk),
    .wclk(core_clk));
 fakeregfile_128x64 \u_memory4.u_macro  (.rclk(core_clk),
    .wclk(core_clk));
 fakeregfile_128x64 \u_memory5.u_macro  (.rclk(core_clk),
    .wclk(core_clk));
 fakeregfile_128x64 \u_memory6.u_macro  (.rclk(core_clk),
    .wclk(core_clk));
 fakeregfile_128x64 \u_memory7.u_macro  (.rclk(core_clk),
    .wclk(core_clk));
endmodule
