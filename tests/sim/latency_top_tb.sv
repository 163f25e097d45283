`timescale 1ns/1ps

module latency_top_tb;

  localparam int PORTS = 4;
  localparam int PARTITIONS = 6;
  localparam int WRITE_LIMIT = 50;
  localparam int ACCEPT_LIMIT = 50;
  localparam int RELEASE_LIMIT = 300;
  localparam real RESET_LOW = 40.3;
  localparam real WATCHDOG = 100000.0;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_CODE = 12'h00C;
  localparam logic [31:0] CODE_ONE_SHARD = 32'h0000_0401;  // k = 1, m = 4

  // CLOCKS
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck = 1'b0;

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

  always #10.0 jtag_tck = ~jtag_tck;

  // RESETS
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;

  // INGRESS
  logic [PORTS-1:0]        ing_tvalid = '0;
  logic [PORTS-1:0][127:0] ing_tdata = '0;
  logic [PORTS-1:0][13:0]  ing_tuser = '0;
  logic [PORTS-1:0]        ing_tlast = '0;
  wire  [PORTS-1:0]        ing_tready;
  wire                     ing_release_valid;
  wire  [5:0]              ing_release_stripe;

  // EGRESS
  wire         egr_tvalid;
  wire [255:0] egr_tdata;
  wire [31:0]  egr_tkeep;
  wire [10:0]  egr_tuser;
  wire         egr_tlast;

  // AHB-LITE
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;

  wire         jtag_tdo;
  wire [11:0]  scan_out;

  ecr_top u_dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .ing0_tvalid        (ing_tvalid[0]),
    .ing0_tready        (ing_tready[0]),
    .ing0_tdata         (ing_tdata[0]),
    .ing0_tuser         (ing_tuser[0]),
    .ing0_tlast         (ing_tlast[0]),
    .ing1_tvalid        (ing_tvalid[1]),
    .ing1_tready        (ing_tready[1]),
    .ing1_tdata         (ing_tdata[1]),
    .ing1_tuser         (ing_tuser[1]),
    .ing1_tlast         (ing_tlast[1]),
    .ing2_tvalid        (ing_tvalid[2]),
    .ing2_tready        (ing_tready[2]),
    .ing2_tdata         (ing_tdata[2]),
    .ing2_tuser         (ing_tuser[2]),
    .ing2_tlast         (ing_tlast[2]),
    .ing3_tvalid        (ing_tvalid[3]),
    .ing3_tready        (ing_tready[3]),
    .ing3_tdata         (ing_tdata[3]),
    .ing3_tuser         (ing_tuser[3]),
    .ing3_tlast         (ing_tlast[3]),
    .ing_release_valid  (ing_release_valid),
    .ing_release_stripe (ing_release_stripe),
    .egr_tvalid         (egr_tvalid),
    .egr_tready         (1'b1),
    .egr_tdata          (egr_tdata),
    .egr_tkeep          (egr_tkeep),
    .egr_tuser          (egr_tuser),
    .egr_tlast          (egr_tlast),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .jtag_tck           (jtag_tck),
    .jtag_trst_n        (jtag_trst_n),
    .jtag_tms           (1'b1),
    .jtag_tdi           (1'b0),
    .jtag_tdo           (jtag_tdo),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (12'd0),
    .scan_out           (scan_out)
  );

  // MACRO WRITE PINS
  // Bank 0 stands for its partition because the eight banks share one write enable and address.
  wire [PARTITIONS-1:0]      write_enable;
  wire [PARTITIONS-1:0][6:0] write_address;

  assign write_enable[0] = u_dut.u_part0.u_bank0.u_macro.wen_in;
  assign write_enable[1] = u_dut.u_part1.u_bank0.u_macro.wen_in;
  assign write_enable[2] = u_dut.u_part2.u_bank0.u_macro.wen_in;
  assign write_enable[3] = u_dut.u_part3.u_bank0.u_macro.wen_in;
  assign write_enable[4] = u_dut.u_part4.u_bank0.u_macro.wen_in;
  assign write_enable[5] = u_dut.u_part5.u_bank0.u_macro.wen_in;
  assign write_address[0] = u_dut.u_part0.u_bank0.u_macro.waddr_in;
  assign write_address[1] = u_dut.u_part1.u_bank0.u_macro.waddr_in;
  assign write_address[2] = u_dut.u_part2.u_bank0.u_macro.waddr_in;
  assign write_address[3] = u_dut.u_part3.u_bank0.u_macro.waddr_in;
  assign write_address[4] = u_dut.u_part4.u_bank0.u_macro.waddr_in;
  assign write_address[5] = u_dut.u_part5.u_bank0.u_macro.waddr_in;

  // RESULTS
  int latency [PORTS][PARTITIONS];  // -1 until measured
  int other_failures = 0;

  function automatic void fail(string message);
    $display("LATENCY FAIL: %s", message);
  endfunction

  // AHB-LITE TRANSFER
  // Inputs change at the falling edge, and a transfer ends at the rising edge after hreadyout is seen high.
  // Every access has a wait state, so one answered without it was not taken (the slave still in reset)
  // and counts as an error.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    rdata = 'x;
    error = 1'b1;
    @(negedge fabric_clk);
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++waited > 200) begin
        fail($sformatf("AHB bus never free for %h", address));
        return;
      end
    end

    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    if (ahb_hreadyout !== 1'b0) return;

    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++waited > 200) begin
        fail($sformatf("AHB transfer to %h never ends", address));
        return;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, address, wdata, rdata, error);
    if (error) begin
      fail($sformatf("write of %h to %h not accepted", wdata, address));
      other_failures++;
    end
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    bit error;
    for (int tries = 0; tries < 100; tries++) begin
      ahb_access(1'b0, ADDR_STATUS, '0, status, error);
      if (!error && status[0] === 1'b0) return;
    end
    fail("STATUS.core_in_reset never reads 0");
    other_failures++;
  endtask

  // ONE BEAT
  // A single-beat shard of its own stripe, at an offset that puts its line in the wanted partition.
  task automatic measure(int port, int part);
    int stripe;
    int offset;
    int line;
    logic [6:0] address;
    bit accepted;
    bit released;

    stripe = PARTITIONS * port + part;
    offset = ((part - 16 * stripe) % PARTITIONS + PARTITIONS) % PARTITIONS;
    line = 16 * stripe + offset;
    address = 7'(line / PARTITIONS);

    // OFFER
    @(negedge core_clk);
    ing_tvalid[port] = 1'b1;
    ing_tdata[port] = {16{8'(line + 1)}};
    ing_tuser[port] = {6'(stripe), 4'd0, 4'(offset)};
    ing_tlast[port] = 1'b1;

    accepted = 1'b0;
    for (int cycle = 0; cycle < ACCEPT_LIMIT && !accepted; cycle++) begin
      @(posedge core_clk);
      if ($isunknown(ing_tready[port])) begin
        fail($sformatf("ing%0d_tready is %b", port, ing_tready[port]));
        break;
      end
      accepted = ing_tready[port];
    end
    @(negedge core_clk);
    ing_tvalid[port] = 1'b0;
    if (!accepted) begin
      fail($sformatf("port %0d never accepted the beat for u_part%0d", port, part));
      return;
    end

    // WRITE
    // The accepting edge is cycle 0.
    for (int cycle = 1; cycle <= WRITE_LIMIT; cycle++) begin
      @(posedge core_clk);
      if ($isunknown(write_enable[part]) || (write_enable[part] && $isunknown(write_address[part]))) begin
        fail($sformatf("u_part%0d write pins unknown (%b, %b) %0d cycles after port %0d accepted",
                       part, write_enable[part], write_address[part], cycle, port));
        break;
      end
      if (write_enable[part] && write_address[part] == address) begin
        latency[port][part] = cycle;
        break;
      end
    end
    if (latency[port][part] < 0) begin
      fail($sformatf("no write of u_part%0d address %0d within %0d cycles of port %0d", part, address,
                     WRITE_LIMIT, port));
    end else begin
      $display("port %0d line %0d to u_part%0d address %0d: %0d cycles", port, line, part, address,
               latency[port][part]);
    end

    // IDLE AGAIN
    // With k = 1 the stripe completes, drains and is released, which leaves the unit idle.
    released = 1'b0;
    for (int cycle = 0; cycle < RELEASE_LIMIT && !released; cycle++) begin
      @(posedge core_clk);
      released = ing_release_valid === 1'b1 && ing_release_stripe == 6'(stripe);
    end
    if (!released) begin
      fail($sformatf("stripe %0d not released within %0d cycles", stripe, RELEASE_LIMIT));
      other_failures++;
    end
    repeat (4) @(posedge core_clk);
  endtask

  initial begin
    #(WATCHDOG);
    $display("LATENCY FAIL: still running at %0.1f ns", $realtime);
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    int most;
    int passed;
    int failed;
    int worst;
    bit complete;

    if (!$value$plusargs("latency_most=%d", most)) most = 8;
    for (int port = 0; port < PORTS; port++) begin
      for (int part = 0; part < PARTITIONS; part++) latency[port][part] = -1;
    end

    #(RESET_LOW);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);

    wait_core_running();
    ahb_write(ADDR_CODE, CODE_ONE_SHARD);
    ahb_write(ADDR_CONTROL, 32'h1);

    for (int port = 0; port < PORTS; port++) begin
      for (int part = 0; part < PARTITIONS; part++) measure(port, part);
    end

    // FIGURES
    passed = 0;
    failed = other_failures;
    for (int part = 0; part < PARTITIONS; part++) begin
      worst = -1;
      complete = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (latency[port][part] < 0) begin
          complete = 1'b0;
          failed++;
        end else if (latency[port][part] > most) begin
          failed++;
        end else begin
          passed++;
        end
        if (latency[port][part] > worst) worst = latency[port][part];
      end
      if (complete) begin
        $display("FIGURE latency_part%0d %0d", part, worst);
        if (worst > most) fail($sformatf("u_part%0d takes %0d cycles, above the bound of %0d", part, worst, most));
      end else begin
        fail($sformatf("u_part%0d not measured on every port", part));
      end
    end

    $display("latency: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("latency check failed");
    $finish;
  end

endmodule
