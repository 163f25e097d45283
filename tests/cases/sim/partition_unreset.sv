// Partition stand-in whose drain valid register has lost its reset.
module ecr_partition (
  input  logic         core_clk,
  input  logic         ctl_in_reset,
  input  logic         ctl_in_mbist,
  output logic         ctl_out_reset,
  output logic         ctl_out_mbist,
  input  logic [2:0]   lane_in_valid,
  input  logic [2:0]   lane_in_read,
  input  logic [20:0]  lane_in_addr,
  input  logic [383:0] lane_in_data,
  input  logic [95:0]  lane_in_coef,
  output logic [1:0]   lane_out_valid,
  output logic [1:0]   lane_out_read,
  output logic [13:0]  lane_out_addr,
  output logic [255:0] lane_out_data,
  output logic [63:0]  lane_out_coef,
  input  logic         drain_in_valid,
  input  logic         drain_in_pair,
  input  logic [15:0]  drain_in_tag,
  input  logic [255:0] drain_in_data,
  output logic         drain_out_valid,
  output logic         drain_out_pair,
  output logic [15:0]  drain_out_tag,
  output logic [255:0] drain_out_data,
  input  logic [1:0]   status_in_done,
  input  logic [15:0]  status_in_fail,
  output logic [2:0]   status_out_done,
  output logic [23:0]  status_out_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic reset;
  logic drain_held;

  always_ff @(posedge core_clk) begin
    reset <= ctl_in_reset;
    ctl_out_mbist <= ctl_in_mbist;
  end

  assign ctl_out_reset = reset;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      lane_out_valid <= '0;
      status_out_done <= '0;
    end else begin
      lane_out_valid <= lane_in_valid[2:1];
      status_out_done <= {status_in_done, 1'b0};
    end
  end

  // DRAIN
  // The valid bit holds itself, so it stays unknown through reset.
  always_ff @(posedge core_clk) begin
    drain_held <= drain_held | drain_in_valid;
  end

  assign drain_out_valid = drain_held;
  assign lane_out_read = '0;
  assign lane_out_addr = '0;
  assign lane_out_data = '0;
  assign lane_out_coef = '0;
  assign drain_out_pair = 1'b0;
  assign drain_out_tag = '0;
  assign drain_out_data = '0;
  assign status_out_fail = '0;
  assign scan_out = '0;

endmodule
