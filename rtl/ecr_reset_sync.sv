// Reset synchronizer for one reset port.
module ecr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset
);

  logic released;

  // Plain flops without reset so that they can sit on a scan chain.
  ecr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .reset(1'b0),
    .d(rst_n_in),
    .q(released)
  );

  // In test mode the tester drives reset straight from the port.
  assign reset = test_mode ? ~rst_n_in : ~released;

endmodule
