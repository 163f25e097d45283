// Test access: TAP, MBIST sequencer and the crossing between them.
module ecr_test_access (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        unit_drained,
  input  logic        stripe_open_any,
  input  logic        stripe_busy_any,
  input  logic [5:0]  part_done,
  input  logic [47:0] part_fail,
  output logic        ingress_close,
  output logic        mbist_run
);

  logic        start_request;
  logic        status_hold;
  logic        start_level;
  logic        status_frozen;
  logic [57:0] status_view;

  // TCK DOMAIN
  ecr_tap u_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .mbist_status(status_view),
    .start_request(start_request),
    .status_hold(status_hold)
  );

  // TCK TO CORE
  // Neither synchronizer is reset. The sequencer decides what a level that
  // spans a core reset means.
  ecr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_start_sync (
    .clk(core_clk),
    .reset(1'b0),
    .d(start_request),
    .q(start_level)
  );

  ecr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_hold_sync (
    .clk(core_clk),
    .reset(1'b0),
    .d(status_hold),
    .q(status_frozen)
  );

  // CORE DOMAIN
  ecr_mbist_ctrl u_mbist_ctrl (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .start_level(start_level),
    .status_frozen(status_frozen),
    .status_view(status_view),
    .unit_drained(unit_drained),
    .stripe_open_any(stripe_open_any),
    .stripe_busy_any(stripe_busy_any),
    .part_done(part_done),
    .part_fail(part_fail),
    .ingress_close(ingress_close),
    .mbist_run(mbist_run)
  );

endmodule
