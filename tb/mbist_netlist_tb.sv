`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1EC7_0001;
  localparam int STATUS_BITS = 58;
  localparam real TCK_PERIOD = 20.0;
  localparam int POLL_LIMIT = 400;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck = 1'b0;

  real core_period = 1.0;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) core_period = requested;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.35;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  initial begin
    #3.1;
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  // PORTS
  // Ingress stays idle and the AHB port is never used.
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;

  ecr_top u_dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .ing0_tvalid        (1'b0),
    .ing0_tready        (),
    .ing0_tdata         (128'd0),
    .ing0_tuser         (14'd0),
    .ing0_tlast         (1'b0),
    .ing1_tvalid        (1'b0),
    .ing1_tready        (),
    .ing1_tdata         (128'd0),
    .ing1_tuser         (14'd0),
    .ing1_tlast         (1'b0),
    .ing2_tvalid        (1'b0),
    .ing2_tready        (),
    .ing2_tdata         (128'd0),
    .ing2_tuser         (14'd0),
    .ing2_tlast         (1'b0),
    .ing3_tvalid        (1'b0),
    .ing3_tready        (),
    .ing3_tdata         (128'd0),
    .ing3_tuser         (14'd0),
    .ing3_tlast         (1'b0),
    .ing_release_valid  (),
    .ing_release_stripe (),
    .egr_tvalid         (),
    .egr_tready         (1'b1),
    .egr_tdata          (),
    .egr_tkeep          (),
    .egr_tuser          (),
    .egr_tlast          (),
    .ahb_hsel           (1'b0),
    .ahb_haddr          (12'd0),
    .ahb_htrans         (2'b00),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (32'd0),
    .ahb_hready         (1'b1),
    .ahb_hreadyout      (),
    .ahb_hrdata         (),
    .ahb_hresp          (),
    .jtag_tck           (jtag_tck),
    .jtag_trst_n        (jtag_trst_n),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (12'd0),
    .scan_out           ()
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit good, string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // TAP
  // TMS and TDI change at the falling edge of TCK, and TDO is read a quarter period later.
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 4.0);
    tdo = jtag_tdo;
  endtask

  // From Run-Test/Idle through a shift of IR or DR, back to Run-Test/Idle.
  task automatic tap_shift(input bit instruction, input logic [63:0] data_in, input int length,
                           output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_clock(1'b1, 1'b0, tdo);
    if (instruction) tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 64'(code), 4, captured);
    check(captured[3:0] === IR_CAPTURE, $sformatf("IR captured %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  task automatic tap_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_shift(1'b0, data_in, length, data_out);
  endtask

  // Fail map of a comma-separated list of macro numbers (such as "12,41"); a bad entry is reported.
  function automatic logic [47:0] macro_map(string list);
    logic [47:0] map;
    int value;
    bit digits;
    bit valid;
    map = '0;
    value = 0;
    digits = 1'b0;
    valid = 1'b1;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (digits && valid && value < 48) map[value] = 1'b1;
        else check(1'b0, $sformatf("bad macro number in +expect_fail=%s", list));
        value = 0;
        digits = 1'b0;
        valid = 1'b1;
      end else if (list[i] >= "0" && list[i] <= "9") begin
        value = 10 * value + (int'(list[i]) - int'("0"));
        digits = 1'b1;
      end else begin
        valid = 1'b0;
      end
    end
    return map;
  endfunction

  // SEQUENCE
  initial begin
    string expected;
    logic [47:0] expect_map;
    int lowest;
    int polls;
    logic tdo;
    logic [63:0] value;
    logic [63:0] status;
    logic [47:0] fail_map;

    // The macros that should fail, one or a comma-separated list; none for clean macros.
    expect_map = '0;
    if ($value$plusargs("expect_fail=%s", expected)) expect_map = macro_map(expected);
    lowest = -1;
    for (int m = 47; m >= 0; m--) if (expect_map[m]) lowest = m;

    // Resets, each seen to fall.
    #5.0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #40.3;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (100) @(posedge core_clk);

    // Test-Logic-Reset by TMS, then Run-Test/Idle.
    repeat (5) tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);

    tap_dr(64'h0, 32, value);
    check(value[31:0] === IDCODE_VALUE, $sformatf("IDCODE after reset reads %h", value[31:0]));
    tap_ir(IR_IDCODE);
    tap_dr(64'h0, 32, value);
    check(value[31:0] === IDCODE_VALUE, $sformatf("IDCODE reads %h", value[31:0]));

    // Start and poll until done.
    tap_ir(IR_MBIST_CTRL);
    tap_dr(64'h1, 1, value);
    $display("MBIST start requested at %0.1f ns", $realtime);
    tap_ir(IR_MBIST_STATUS);
    status = '0;
    for (polls = 0; polls < POLL_LIMIT; polls++) begin
      tap_dr(64'h0, STATUS_BITS, status);
      if (status[0] === 1'b1) break;
    end
    $display("MBIST status %h after %0d reads at %0.1f ns", status[STATUS_BITS-1:0], polls + 1, $realtime);

    // Result
    fail_map = status[57:10];
    check(status[0] === 1'b1, "MBIST did not finish");
    check(!$isunknown(status[STATUS_BITS-1:0]), "MBIST status has unknown bits");
    check(status[2] === 1'b0, "MBIST start was refused");
    check(status[3] === 1'b0, "MBIST busy with done set");
    if (lowest < 0) begin
      check(status[1] === 1'b1, "MBIST pass is 0 on clean macros");
      check(fail_map === '0, $sformatf("MBIST fail map %h on clean macros", fail_map));
    end else begin
      check(status[1] === 1'b0, $sformatf("MBIST pass is 1 with macros %h defective", expect_map));
      check(status[9:4] === 6'(lowest), $sformatf("MBIST first_fail %0d, expected %0d", status[9:4], lowest));
      check(fail_map === expect_map, $sformatf("MBIST fail map %h, expected %h", fail_map, expect_map));
    end

    $display("mbist: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("MBIST on the netlist failed");
    $finish;
  end

endmodule
