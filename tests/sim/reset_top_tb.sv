`timescale 1ns/1ps

module reset_top_tb;

  // RESET LENGTHS
  // Each reset is held low for exactly the specification's minimum.
  localparam real CORE_LOW = 16.0;
  localparam real FABRIC_LOW = 16.0;
  localparam real TRST_LOW = 20.0;
  localparam real RESET_START = 12.3;
  localparam real RUN_AFTER = 400.0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.35;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  initial begin
    #3.1;
    forever #10.0 jtag_tck = ~jtag_tck;
  end

  // IDLE INPUTS
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;

  wire ing0_tready;
  wire ing1_tready;
  wire ing2_tready;
  wire ing3_tready;
  wire ing_release_valid;
  wire [5:0] ing_release_stripe;
  wire egr_tvalid;
  wire [255:0] egr_tdata;
  wire [31:0] egr_tkeep;
  wire [10:0] egr_tuser;
  wire egr_tlast;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire jtag_tdo;
  wire [11:0] scan_out;

  ecr_top u_dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .ing0_tvalid        (1'b0),
    .ing0_tready        (ing0_tready),
    .ing0_tdata         (128'd0),
    .ing0_tuser         (14'd0),
    .ing0_tlast         (1'b0),
    .ing1_tvalid        (1'b0),
    .ing1_tready        (ing1_tready),
    .ing1_tdata         (128'd0),
    .ing1_tuser         (14'd0),
    .ing1_tlast         (1'b0),
    .ing2_tvalid        (1'b0),
    .ing2_tready        (ing2_tready),
    .ing2_tdata         (128'd0),
    .ing2_tuser         (14'd0),
    .ing2_tlast         (1'b0),
    .ing3_tvalid        (1'b0),
    .ing3_tready        (ing3_tready),
    .ing3_tdata         (128'd0),
    .ing3_tuser         (14'd0),
    .ing3_tlast         (1'b0),
    .ing_release_valid  (ing_release_valid),
    .ing_release_stripe (ing_release_stripe),
    .egr_tvalid         (egr_tvalid),
    .egr_tready         (1'b1),
    .egr_tdata          (egr_tdata),
    .egr_tkeep          (egr_tkeep),
    .egr_tuser          (egr_tuser),
    .egr_tlast          (egr_tlast),
    .ahb_hsel           (1'b0),
    .ahb_haddr          (12'd0),
    .ahb_htrans         (2'b00),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (32'd0),
    .ahb_hready         (1'b1),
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

  // RESET PULSES
  // The ports start high so that every reset, trst too, is seen to fall.
  initial begin
    #(RESET_START);
    fork
      begin
        core_rst_n = 1'b0;
        #(CORE_LOW);
        core_rst_n = 1'b1;
      end
      begin
        fabric_rst_n = 1'b0;
        #(FABRIC_LOW);
        fabric_rst_n = 1'b1;
      end
      begin
        jtag_trst_n = 1'b0;
        #(TRST_LOW);
        jtag_trst_n = 1'b1;
      end
    join
  end

  // WHEN EACH RESET HAS ACTED
  // Two synchronizer stages and the output register: from the third edge after the fall.
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  bit jtag_armed = 1'b0;

  initial begin
    wait (core_rst_n === 1'b0);
    repeat (3) @(posedge core_clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (fabric_rst_n === 1'b0);
    repeat (3) @(posedge fabric_clk);
    fabric_armed = 1'b1;
  end

  initial begin
    wait (jtag_trst_n === 1'b0);
    #0.1;
    jtag_armed = 1'b1;
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"ing0_tready", "ing1_tready", "ing2_tready", "ing3_tready",
    "egr_tvalid", "egr_tlast", "ing_release_valid", "ahb_hreadyout", "ahb_hresp", "jtag_tdo"};
  int unknown [OUTPUTS];
  int samples [OUTPUTS];

  function automatic void sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) $display("%s is %b at %0.2f ns", NAMES[index], value, $realtime);
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_armed) begin
      sample(0, ing0_tready);
      sample(1, ing1_tready);
      sample(2, ing2_tready);
      sample(3, ing3_tready);
      sample(4, egr_tvalid);
      sample(5, egr_tlast);
      sample(6, ing_release_valid);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_armed) begin
      sample(7, ahb_hreadyout);
      sample(8, ahb_hresp);
    end
  end

  // TDO is read twice a TCK period and whenever it changes.
  always @(jtag_tck or jtag_tdo) begin
    if (jtag_armed) begin
      #0.01;
      sample(9, jtag_tdo);
    end
  end

  // RESULTS
  initial begin
    int passed;
    int failed;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      samples[index] = 0;
    end
    #(RESET_START + TRST_LOW + RUN_AFTER);
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] > 0 && unknown[index] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("%s: %0d of %0d samples unknown after its reset acted", NAMES[index], unknown[index], samples[index]);
      end
    end
    $display("reset: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
