`timescale 1ns/1ps

module reset_partition_tb;

  // RESET LENGTH
  // A 16 ns core reset reaches a partition as at least 15 cycles of ctl_in_reset.
  localparam int RESET_CYCLES = 15;
  localparam int CYCLES_BEFORE = 5;
  localparam int CYCLES_AFTER = 300;

  logic core_clk = 1'b0;
  logic ctl_in_reset = 1'b0;

  always #0.5 core_clk = ~core_clk;

  wire ctl_out_reset;
  wire ctl_out_mbist;
  wire [1:0] lane_out_valid;
  wire [1:0] lane_out_read;
  wire [13:0] lane_out_addr;
  wire [255:0] lane_out_data;
  wire [63:0] lane_out_coef;
  wire drain_out_valid;
  wire drain_out_pair;
  wire [15:0] drain_out_tag;
  wire [255:0] drain_out_data;
  wire [2:0] status_out_done;
  wire [23:0] status_out_fail;
  wire [7:0] scan_out;

  ecr_partition u_dut (
    .core_clk        (core_clk),
    .ctl_in_reset    (ctl_in_reset),
    .ctl_in_mbist    (1'b0),
    .ctl_out_reset   (ctl_out_reset),
    .ctl_out_mbist   (ctl_out_mbist),
    .lane_in_valid   (3'd0),
    .lane_in_read    (3'd0),
    .lane_in_addr    (21'd0),
    .lane_in_data    (384'd0),
    .lane_in_coef    (96'd0),
    .lane_out_valid  (lane_out_valid),
    .lane_out_read   (lane_out_read),
    .lane_out_addr   (lane_out_addr),
    .lane_out_data   (lane_out_data),
    .lane_out_coef   (lane_out_coef),
    .drain_in_valid  (1'b0),
    .drain_in_pair   (1'b0),
    .drain_in_tag    (16'd0),
    .drain_in_data   (256'd0),
    .drain_out_valid (drain_out_valid),
    .drain_out_pair  (drain_out_pair),
    .drain_out_tag   (drain_out_tag),
    .drain_out_data  (drain_out_data),
    .status_in_done  (2'd0),
    .status_in_fail  (16'd0),
    .status_out_done (status_out_done),
    .status_out_fail (status_out_fail),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"ctl_out_reset", "ctl_out_mbist", "lane_out_valid",
    "drain_out_valid", "status_out_done"};
  int unknown [OUTPUTS];
  int samples [OUTPUTS];
  bit armed = 1'b0;

  function automatic void sample(int index, logic [2:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) $display("%s is %b at %0.2f ns", NAMES[index], value, $realtime);
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (armed) begin
      sample(0, 3'(ctl_out_reset));
      sample(1, 3'(ctl_out_mbist));
      sample(2, 3'(lane_out_valid));
      sample(3, 3'(drain_out_valid));
      sample(4, status_out_done);
    end
  end

  // RESET AND RESULTS
  // The boundary register and the output register: from the third edge after the rise.
  initial begin
    int passed;
    int failed;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      samples[index] = 0;
    end
    repeat (CYCLES_BEFORE) @(negedge core_clk);
    ctl_in_reset = 1'b1;
    fork
      begin
        repeat (3) @(posedge core_clk);
        armed = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge core_clk);
        ctl_in_reset = 1'b0;
      end
    join
    repeat (CYCLES_AFTER) @(negedge core_clk);
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] > 0 && unknown[index] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("%s: %0d of %0d samples unknown after the reset acted", NAMES[index], unknown[index], samples[index]);
      end
    end
    $display("reset: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
