// Erasure-coding receive unit: six parity partitions around the center spine.
module ecr_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ing0_tvalid,
  output logic         ing0_tready,
  input  logic [127:0] ing0_tdata,
  input  logic [13:0]  ing0_tuser,
  input  logic         ing0_tlast,
  input  logic         ing1_tvalid,
  output logic         ing1_tready,
  input  logic [127:0] ing1_tdata,
  input  logic [13:0]  ing1_tuser,
  input  logic         ing1_tlast,
  input  logic         ing2_tvalid,
  output logic         ing2_tready,
  input  logic [127:0] ing2_tdata,
  input  logic [13:0]  ing2_tuser,
  input  logic         ing2_tlast,
  input  logic         ing3_tvalid,
  output logic         ing3_tready,
  input  logic [127:0] ing3_tdata,
  input  logic [13:0]  ing3_tuser,
  input  logic         ing3_tlast,
  output logic         ing_release_valid,
  output logic [5:0]   ing_release_stripe,
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [255:0] egr_tdata,
  output logic [31:0]  egr_tkeep,
  output logic [10:0]  egr_tuser,
  output logic         egr_tlast,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 8 to 11 hold spine flops only and are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic fabric_reset;

  ecr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  ecr_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .reset     (fabric_reset)
  );

  // REGISTER ACCESS
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [11:2] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_rsp_valid;
  logic        reg_rsp_error;
  logic [31:0] reg_rsp_rdata;

  ecr_ahb_bridge u_ahb_bridge (
    .fabric_clk    (fabric_clk),
    .fabric_reset  (fabric_reset),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_error (reg_rsp_error),
    .reg_rsp_rdata (reg_rsp_rdata)
  );

  // TEST ACCESS
  logic        unit_drained;
  logic        stripe_open_any;
  logic        stripe_busy_any;
  logic [5:0]  part_done;
  logic [47:0] part_fail;
  logic        ingress_close;
  logic        mbist_run;

  ecr_test_access u_test_access (
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .unit_drained    (unit_drained),
    .stripe_open_any (stripe_open_any),
    .stripe_busy_any (stripe_busy_any),
    .part_done       (part_done),
    .part_fail       (part_fail),
    .ingress_close   (ingress_close),
    .mbist_run       (mbist_run)
  );

  // PARTITION NETS
  // Index is the partition number, u_part0 at the west end.
  logic [5:0]        ctl_reset;
  logic [5:0]        ctl_mbist;
  logic [5:0][2:0]   lane_valid;
  logic [5:0][2:0]   lane_read;
  logic [5:0][20:0]  lane_addr;
  logic [5:0][383:0] lane_data;
  logic [5:0][95:0]  lane_coef;
  // The outermost partitions' lane and control outputs end the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][1:0]   pass_valid;
  logic [5:0][1:0]   pass_read;
  logic [5:0][13:0]  pass_addr;
  logic [5:0][255:0] pass_data;
  logic [5:0][63:0]  pass_coef;
  logic [1:0]        end_reset;
  logic [1:0]        end_mbist;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]        drain_valid;
  logic [5:0]        drain_pair;
  logic [5:0][15:0]  drain_tag;
  logic [5:0][255:0] drain_data;
  logic [5:0][2:0]   status_done;
  logic [5:0][23:0]  status_fail;
  logic [5:0][7:0]   part_scan_in;
  logic [5:0][7:0]   part_scan_out;

  // SPINE
  ecr_spine u_spine (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .ing_tvalid         ({ing3_tvalid, ing2_tvalid, ing1_tvalid, ing0_tvalid}),
    .ing_tready         ({ing3_tready, ing2_tready, ing1_tready, ing0_tready}),
    .ing_tdata          ({ing3_tdata, ing2_tdata, ing1_tdata, ing0_tdata}),
    .ing_tuser          ({ing3_tuser, ing2_tuser, ing1_tuser, ing0_tuser}),
    .ing_tlast          ({ing3_tlast, ing2_tlast, ing1_tlast, ing0_tlast}),
    .ing_release_valid  (ing_release_valid),
    .ing_release_stripe (ing_release_stripe),
    .egr_tvalid         (egr_tvalid),
    .egr_tready         (egr_tready),
    .egr_tdata          (egr_tdata),
    .egr_tkeep          (egr_tkeep),
    .egr_tuser          (egr_tuser),
    .egr_tlast          (egr_tlast),
    .reg_req_valid      (reg_req_valid),
    .reg_req_write      (reg_req_write),
    .reg_req_addr       (reg_req_addr),
    .reg_req_wdata      (reg_req_wdata),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp_error      (reg_rsp_error),
    .reg_rsp_rdata      (reg_rsp_rdata),
    .ingress_close      (ingress_close),
    .mbist_run          (mbist_run),
    .unit_drained       (unit_drained),
    .stripe_open_any    (stripe_open_any),
    .stripe_busy_any    (stripe_busy_any),
    .west_ctl_reset     (ctl_reset[2]),
    .west_ctl_mbist     (ctl_mbist[2]),
    .west_lane_valid    (lane_valid[2]),
    .west_lane_read     (lane_read[2]),
    .west_lane_addr     (lane_addr[2]),
    .west_lane_data     (lane_data[2]),
    .west_lane_coef     (lane_coef[2]),
    .west_drain_valid   (drain_valid[2]),
    .west_drain_pair    (drain_pair[2]),
    .west_drain_tag     (drain_tag[2]),
    .west_drain_data    (drain_data[2]),
    .east_ctl_reset     (ctl_reset[3]),
    .east_ctl_mbist     (ctl_mbist[3]),
    .east_lane_valid    (lane_valid[3]),
    .east_lane_read     (lane_read[3]),
    .east_lane_addr     (lane_addr[3]),
    .east_lane_data     (lane_data[3]),
    .east_lane_coef     (lane_coef[3]),
    .east_drain_valid   (drain_valid[3]),
    .east_drain_pair    (drain_pair[3]),
    .east_drain_tag     (drain_tag[3]),
    .east_drain_data    (drain_data[3])
  );

  // OUTER LANE SLOTS
  // A partition passes slots 1 and 2 outward as 0 and 1; slot 2 of the
  // next partition out is never used.
  assign lane_valid[1] = {1'b0, pass_valid[2]};
  assign lane_read[1] = {1'b0, pass_read[2]};
  assign lane_addr[1] = {7'd0, pass_addr[2]};
  assign lane_data[1] = {128'd0, pass_data[2]};
  assign lane_coef[1] = {32'd0, pass_coef[2]};
  assign lane_valid[0] = {1'b0, pass_valid[1]};
  assign lane_read[0] = {1'b0, pass_read[1]};
  assign lane_addr[0] = {7'd0, pass_addr[1]};
  assign lane_data[0] = {128'd0, pass_data[1]};
  assign lane_coef[0] = {32'd0, pass_coef[1]};
  assign lane_valid[4] = {1'b0, pass_valid[3]};
  assign lane_read[4] = {1'b0, pass_read[3]};
  assign lane_addr[4] = {7'd0, pass_addr[3]};
  assign lane_data[4] = {128'd0, pass_data[3]};
  assign lane_coef[4] = {32'd0, pass_coef[3]};
  assign lane_valid[5] = {1'b0, pass_valid[4]};
  assign lane_read[5] = {1'b0, pass_read[4]};
  assign lane_addr[5] = {7'd0, pass_addr[4]};
  assign lane_data[5] = {128'd0, pass_data[4]};
  assign lane_coef[5] = {32'd0, pass_coef[4]};

  // MBIST STATUS
  // Slot i of a side's status bus is the partition i hops out.
  for (genvar i = 0; i < 3; i++) begin : g_status
    assign part_done[2 - i] = status_done[2][i];
    assign part_done[3 + i] = status_done[3][i];
    assign part_fail[8 * (2 - i) +: 8] = status_fail[2][8 * i +: 8];
    assign part_fail[8 * (3 + i) +: 8] = status_fail[3][8 * i +: 8];
  end

  // PARTITIONS
  ecr_partition u_part0 (
    .core_clk        (core_clk),
    .ctl_in_reset    (ctl_reset[0]),
    .ctl_in_mbist    (ctl_mbist[0]),
    .ctl_out_reset   (end_reset[0]),
    .ctl_out_mbist   (end_mbist[0]),
    .lane_in_valid   (lane_valid[0]),
    .lane_in_read    (lane_read[0]),
    .lane_in_addr    (lane_addr[0]),
    .lane_in_data    (lane_data[0]),
    .lane_in_coef    (lane_coef[0]),
    .lane_out_valid  (pass_valid[0]),
    .lane_out_read   (pass_read[0]),
    .lane_out_addr   (pass_addr[0]),
    .lane_out_data   (pass_data[0]),
    .lane_out_coef   (pass_coef[0]),
    .drain_in_valid  (1'b0),
    .drain_in_pair   (1'b0),
    .drain_in_tag    (16'd0),
    .drain_in_data   (256'd0),
    .drain_out_valid (drain_valid[0]),
    .drain_out_pair  (drain_pair[0]),
    .drain_out_tag   (drain_tag[0]),
    .drain_out_data  (drain_data[0]),
    .status_in_done  (2'd0),
    .status_in_fail  (16'd0),
    .status_out_done (status_done[0]),
    .status_out_fail (status_fail[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[0]),
    .scan_out        (part_scan_out[0])
  );

  ecr_partition u_part1 (
    .core_clk        (core_clk),
    .ctl_in_reset    (ctl_reset[1]),
    .ctl_in_mbist    (ctl_mbist[1]),
    .ctl_out_reset   (ctl_reset[0]),
    .ctl_out_mbist   (ctl_mbist[0]),
    .lane_in_valid   (lane_valid[1]),
    .lane_in_read    (lane_read[1]),
    .lane_in_addr    (lane_addr[1]),
    .lane_in_data    (lane_data[1]),
    .lane_in_coef    (lane_coef[1]),
    .lane_out_valid  (pass_valid[1]),
    .lane_out_read   (pass_read[1]),
    .lane_out_addr   (pass_addr[1]),
    .lane_out_data   (pass_data[1]),
    .lane_out_coef   (pass_coef[1]),
    .drain_in_valid  (drain_valid[0]),
    .drain_in_pair   (drain_pair[0]),
    .drain_in_tag    (drain_tag[0]),
    .drain_in_data   (drain_data[0]),
    .drain_out_valid (drain_valid[1]),
    .drain_out_pair  (drain_pair[1]),
    .drain_out_tag   (drain_tag[1]),
    .drain_out_data  (drain_data[1]),
    .status_in_done  (status_done[0][1:0]),
    .status_in_fail  (status_fail[0][15:0]),
    .status_out_done (status_done[1]),
    .status_out_fail (status_fail[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[1]),
    .scan_out        (part_scan_out[1])
  );

  ecr_partition u_part2 (
    .core_clk        (core_clk),
    .ctl_in_reset    (ctl_reset[2]),
    .ctl_in_mbist    (ctl_mbist[2]),
    .ctl_out_reset   (ctl_reset[1]),
    .ctl_out_mbist   (ctl_mbist[1]),
    .lane_in_valid   (lane_valid[2]),
    .lane_in_read    (lane_read[2]),
    .lane_in_addr    (lane_addr[2]),
    .lane_in_data    (lane_data[2]),
    .lane_in_coef    (lane_coef[2]),
    .lane_out_valid  (pass_valid[2]),
    .lane_out_read   (pass_read[2]),
    .lane_out_addr   (pass_addr[2]),
    .lane_out_data   (pass_data[2]),
    .lane_out_coef   (pass_coef[2]),
    .drain_in_valid  (drain_valid[1]),
    .drain_in_pair   (drain_pair[1]),
    .drain_in_tag    (drain_tag[1]),
    .drain_in_data   (drain_data[1]),
    .drain_out_valid (drain_valid[2]),
    .drain_out_pair  (drain_pair[2]),
    .drain_out_tag   (drain_tag[2]),
    .drain_out_data  (drain_data[2]),
    .status_in_done  (status_done[1][1:0]),
    .status_in_fail  (status_fail[1][15:0]),
    .status_out_done (status_done[2]),
    .status_out_fail (status_fail[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[2]),
    .scan_out        (part_scan_out[2])
  );

  ecr_partition u_part3 (
    .core_clk        (core_clk),
    .ctl_in_reset    (ctl_reset[3]),
    .ctl_in_mbist    (ctl_mbist[3]),
    .ctl_out_reset   (ctl_reset[4]),
    .ctl_out_mbist   (ctl_mbist[4]),
    .lane_in_valid   (lane_valid[3]),
    .lane_in_read    (lane_read[3]),
    .lane_in_addr    (lane_addr[3]),
    .lane_in_data    (lane_data[3]),
    .lane_in_coef    (lane_coef[3]),
    .lane_out_valid  (pass_valid[3]),
    .lane_out_read   (pass_read[3]),
    .lane_out_addr   (pass_addr[3]),
    .lane_out_data   (pass_data[3]),
    .lane_out_coef   (pass_coef[3]),
    .drain_in_valid  (drain_valid[4]),
    .drain_in_pair   (drain_pair[4]),
    .drain_in_tag    (drain_tag[4]),
    .drain_in_data   (drain_data[4]),
    .drain_out_valid (drain_valid[3]),
    .drain_out_pair  (drain_pair[3]),
    .drain_out_tag   (drain_tag[3]),
    .drain_out_data  (drain_data[3]),
    .status_in_done  (status_done[4][1:0]),
    .status_in_fail  (status_fail[4][15:0]),
    .status_out_done (status_done[3]),
    .status_out_fail (status_fail[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[3]),
    .scan_out        (part_scan_out[3])
  );

  ecr_partition u_part4 (
    .core_clk        (core_clk),
    .ctl_in_reset    (ctl_reset[4]),
    .ctl_in_mbist    (ctl_mbist[4]),
    .ctl_out_reset   (ctl_reset[5]),
    .ctl_out_mbist   (ctl_mbist[5]),
    .lane_in_valid   (lane_valid[4]),
    .lane_in_read    (lane_read[4]),
    .lane_in_addr    (lane_addr[4]),
    .lane_in_data    (lane_data[4]),
    .lane_in_coef    (lane_coef[4]),
    .lane_out_valid  (pass_valid[4]),
    .lane_out_read   (pass_read[4]),
    .lane_out_addr   (pass_addr[4]),
    .lane_out_data   (pass_data[4]),
    .lane_out_coef   (pass_coef[4]),
    .drain_in_valid  (drain_valid[5]),
    .drain_in_pair   (drain_pair[5]),
    .drain_in_tag    (drain_tag[5]),
    .drain_in_data   (drain_data[5]),
    .drain_out_valid (drain_valid[4]),
    .drain_out_pair  (drain_pair[4]),
    .drain_out_tag   (drain_tag[4]),
    .drain_out_data  (drain_data[4]),
    .status_in_done  (status_done[5][1:0]),
    .status_in_fail  (status_fail[5][15:0]),
    .status_out_done (status_done[4]),
    .status_out_fail (status_fail[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[4]),
    .scan_out        (part_scan_out[4])
  );

  ecr_partition u_part5 (
    .core_clk        (core_clk),
    .ctl_in_reset    (ctl_reset[5]),
    .ctl_in_mbist    (ctl_mbist[5]),
    .ctl_out_reset   (end_reset[1]),
    .ctl_out_mbist   (end_mbist[1]),
    .lane_in_valid   (lane_valid[5]),
    .lane_in_read    (lane_read[5]),
    .lane_in_addr    (lane_addr[5]),
    .lane_in_data    (lane_data[5]),
    .lane_in_coef    (lane_coef[5]),
    .lane_out_valid  (pass_valid[5]),
    .lane_out_read   (pass_read[5]),
    .lane_out_addr   (pass_addr[5]),
    .lane_out_data   (pass_data[5]),
    .lane_out_coef   (pass_coef[5]),
    .drain_in_valid  (1'b0),
    .drain_in_pair   (1'b0),
    .drain_in_tag    (16'd0),
    .drain_in_data   (256'd0),
    .drain_out_valid (drain_valid[5]),
    .drain_out_pair  (drain_pair[5]),
    .drain_out_tag   (drain_tag[5]),
    .drain_out_data  (drain_data[5]),
    .status_in_done  (2'd0),
    .status_in_fail  (16'd0),
    .status_out_done (status_done[5]),
    .status_out_fail (status_fail[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[5]),
    .scan_out        (part_scan_out[5])
  );

  // SCAN CHAINS
  // Top chain t passes one chain of every partition with a lockup latch at
  // each hop. Even chains run west to east and odd chains east to west, and
  // west partitions are mirrored, so they use the neighbouring chain.
  //
  //   top chain   direction   u_part0..2 chain   u_part3..5 chain
  //   0           W to E      1                  0
  //   1           E to W      0                  1
  //   2           W to E      3                  2
  //   3           E to W      2                  3
  //   4           W to E      5                  4
  //   5           E to W      4                  5
  //   6           W to E      7                  6
  //   7           E to W      6                  7
  //   8 to 11     spine only, stitched by the flow, outputs low here
  //
  // Order along a chain: scan_in, first partition, lockup, second, lockup,
  // third, lockup, spine segment, lockup, fourth, lockup, fifth, lockup,
  // sixth, scan_out. The spine segment is a plain wire until the flow
  // stitches spine flops into it.
  for (genvar t = 0; t < 8; t++) begin : g_chain
    localparam int WEST = (t % 2 == 0) ? t + 1 : t - 1;
    localparam int EAST = t;
    localparam int P0 = (t % 2 == 0) ? 0 : 5;
    localparam int P1 = (t % 2 == 0) ? 1 : 4;
    localparam int P2 = (t % 2 == 0) ? 2 : 3;
    localparam int P3 = (t % 2 == 0) ? 3 : 2;
    localparam int P4 = (t % 2 == 0) ? 4 : 1;
    localparam int P5 = (t % 2 == 0) ? 5 : 0;
    localparam int C0 = (P0 < 3) ? WEST : EAST;
    localparam int C1 = (P1 < 3) ? WEST : EAST;
    localparam int C2 = (P2 < 3) ? WEST : EAST;
    localparam int C3 = (P3 < 3) ? WEST : EAST;
    localparam int C4 = (P4 < 3) ? WEST : EAST;
    localparam int C5 = (P5 < 3) ? WEST : EAST;

    logic spine_head;
    logic spine_tail;

    assign part_scan_in[P0][C0] = scan_in[t];

    ecr_lockup u_lockup_0 (
      .CLK (core_clk),
      .D   (part_scan_out[P0][C0]),
      .Q   (part_scan_in[P1][C1])
    );

    ecr_lockup u_lockup_1 (
      .CLK (core_clk),
      .D   (part_scan_out[P1][C1]),
      .Q   (part_scan_in[P2][C2])
    );

    ecr_lockup u_lockup_2 (
      .CLK (core_clk),
      .D   (part_scan_out[P2][C2]),
      .Q   (spine_head)
    );

    assign spine_tail = spine_head;

    ecr_lockup u_lockup_3 (
      .CLK (core_clk),
      .D   (spine_tail),
      .Q   (part_scan_in[P3][C3])
    );

    ecr_lockup u_lockup_4 (
      .CLK (core_clk),
      .D   (part_scan_out[P3][C3]),
      .Q   (part_scan_in[P4][C4])
    );

    ecr_lockup u_lockup_5 (
      .CLK (core_clk),
      .D   (part_scan_out[P4][C4]),
      .Q   (part_scan_in[P5][C5])
    );

    assign scan_out[t] = part_scan_out[P5][C5];
  end

  assign scan_out[11:8] = '0;

endmodule
