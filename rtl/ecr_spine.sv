// Center spine: ingress ports, distributor, stripe tracker, drain and egress.
module ecr_spine (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic [3:0]          ing_tvalid,
  output logic [3:0]          ing_tready,
  input  logic [3:0][127:0]   ing_tdata,
  input  logic [3:0][13:0]    ing_tuser,
  input  logic [3:0]          ing_tlast,
  output logic                ing_release_valid,
  output logic [5:0]          ing_release_stripe,
  output logic                egr_tvalid,
  input  logic                egr_tready,
  output logic [255:0]        egr_tdata,
  output logic [31:0]         egr_tkeep,
  output logic [10:0]         egr_tuser,
  output logic                egr_tlast,
  input  logic                reg_req_valid,
  input  logic                reg_req_write,
  input  logic [11:2]         reg_req_addr,
  input  logic [31:0]         reg_req_wdata,
  output logic                reg_rsp_valid,
  output logic                reg_rsp_error,
  output logic [31:0]         reg_rsp_rdata,
  input  logic                ingress_close,
  input  logic                mbist_run,
  output logic                unit_drained,
  output logic                stripe_open_any,
  output logic                stripe_busy_any,
  output logic                west_ctl_reset,
  output logic                west_ctl_mbist,
  output logic [2:0]          west_lane_valid,
  output logic [2:0]          west_lane_read,
  output logic [20:0]         west_lane_addr,
  output logic [383:0]        west_lane_data,
  output logic [95:0]         west_lane_coef,
  input  logic                west_drain_valid,
  input  logic                west_drain_pair,
  // Only the entry index and the second-beat flag come back in the tag.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         west_drain_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]        west_drain_data,
  output logic                east_ctl_reset,
  output logic                east_ctl_mbist,
  output logic [2:0]          east_lane_valid,
  output logic [2:0]          east_lane_read,
  output logic [20:0]         east_lane_addr,
  output logic [383:0]        east_lane_data,
  output logic [95:0]         east_lane_coef,
  input  logic                east_drain_valid,
  input  logic                east_drain_pair,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         east_drain_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]        east_drain_data
);

  // CONTROL CHAIN
  // The first hop of the partitions' reset and MBIST chain, one register
  // a hop, so a partition resets only after the spine.
  always_ff @(posedge core_clk) begin
    west_ctl_reset <= core_reset;
    east_ctl_reset <= core_reset;
    if (core_reset) begin
      west_ctl_mbist <= 1'b0;
      east_ctl_mbist <= 1'b0;
    end else begin
      west_ctl_mbist <= mbist_run;
      east_ctl_mbist <= mbist_run;
    end
  end

  // INGRESS GATE
  // Ports stay closed for 8 cycles after reset, long enough for the
  // outermost partition to leave reset before a lane word reaches it.
  logic [2:0]          settle_count;
  logic                enable;
  logic                open_gate;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settle_count <= '0;
    end else if (settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign open_gate = (settle_count == 3'd7) & enable & ~ingress_close;

  // PORT REGISTERS
  logic [3:0]          head_valid;
  logic [3:0][127:0]   head_data;
  logic [3:0][13:0]    head_user;
  logic [3:0]          head_last;
  logic [3:0]          head_pop;
  logic [3:0]          head_stale;
  logic                release_valid;
  logic [5:0]          release_stripe;

  for (genvar n = 0; n < 4; n++) begin : g_port
    ecr_ingress u_ingress (
      .clk        (core_clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .open_gate  (open_gate),
      .tvalid     (ing_tvalid[n]),
      .tready     (ing_tready[n]),
      .tdata      (ing_tdata[n]),
      .tuser      (ing_tuser[n]),
      .tlast      (ing_tlast[n]),
      .head_valid (head_valid[n]),
      .head_data  (head_data[n]),
      .head_user  (head_user[n]),
      .head_last  (head_last[n]),
      .head_pop   (head_pop[n]),
      .release_valid (release_valid),
      .release_stripe (release_stripe),
      .head_stale (head_stale[n])
    );
  end

  // DISTRIBUTOR
  logic [3:0]          code_k;
  logic [2:0]          code_m;
  logic [11:0][31:0]   coef;
  logic [47:0]         stripe_idle;
  logic [47:0]         stripe_closed;
  logic [47:0][11:0]   shard_done;
  logic                open_valid;
  logic [5:0]          open_stripe;
  logic [3:0]          done_valid;
  logic [3:0][5:0]     done_stripe;
  logic [3:0][3:0]     done_shard;
  logic [3:0]          drop_valid;
  logic [3:0][5:0]     drop_cause;
  logic [5:0]          port_use;
  logic [5:0]          drain_grant;
  logic [5:0]          force_grant;
  logic [6:0]          drain_addr;
  logic [15:0]         drain_tag;
  logic [5:0]          lane_valid;
  logic [5:0]          lane_read;
  logic [5:0][6:0]     lane_addr;
  logic [5:0][127:0]   lane_data;
  logic [5:0][31:0]    lane_coef;
  logic                lanes_busy;

  ecr_distributor u_distributor (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user),
    .head_last     (head_last),
    .head_stale    (head_stale),
    .head_pop      (head_pop),
    .code_k        (code_k),
    .coef          (coef),
    .stripe_idle   (stripe_idle),
    .stripe_closed (stripe_closed),
    .shard_done    (shard_done),
    .open_valid    (open_valid),
    .open_stripe   (open_stripe),
    .done_valid    (done_valid),
    .done_stripe   (done_stripe),
    .done_shard    (done_shard),
    .drop_valid    (drop_valid),
    .drop_cause    (drop_cause),
    .port_use      (port_use),
    .drain_grant   (drain_grant),
    .force_grant   (force_grant),
    .drain_addr    (drain_addr),
    .drain_tag     (drain_tag),
    .lane_valid    (lane_valid),
    .lane_read     (lane_read),
    .lane_addr     (lane_addr),
    .lane_data     (lane_data),
    .lane_coef     (lane_coef),
    .busy          (lanes_busy)
  );

  // LANE BUSES
  // Slot 0 of each bus is the partition next to the spine.
  for (genvar i = 0; i < 3; i++) begin : g_slot
    assign west_lane_valid[i] = lane_valid[2 - i];
    assign west_lane_read[i] = lane_read[2 - i];
    assign west_lane_addr[7 * i +: 7] = lane_addr[2 - i];
    assign west_lane_data[128 * i +: 128] = lane_data[2 - i];
    assign west_lane_coef[32 * i +: 32] = lane_coef[2 - i];
    assign east_lane_valid[i] = lane_valid[3 + i];
    assign east_lane_read[i] = lane_read[3 + i];
    assign east_lane_addr[7 * i +: 7] = lane_addr[3 + i];
    assign east_lane_data[128 * i +: 128] = lane_data[3 + i];
    assign east_lane_coef[32 * i +: 32] = lane_coef[3 + i];
  end

  // STRIPE TRACKER
  logic                drain_start;
  logic                next_ready;
  logic [5:0]          next_stripe;
  logic [5:0]          busy_count;
  logic [5:0]          head_stripe;

  ecr_tracker u_tracker (
    .clk            (core_clk),
    .reset          (core_reset),
    .code_k         (code_k),
    .open_valid     (open_valid),
    .open_stripe    (open_stripe),
    .done_valid     (done_valid),
    .done_stripe    (done_stripe),
    .done_shard     (done_shard),
    .drain_start    (drain_start),
    .release_valid  (release_valid),
    .release_stripe (release_stripe),
    .stripe_idle    (stripe_idle),
    .stripe_closed  (stripe_closed),
    .shard_done     (shard_done),
    .next_ready     (next_ready),
    .next_stripe    (next_stripe),
    .busy_count     (busy_count),
    .head_stripe    (head_stripe),
    .open_any       (stripe_open_any)
  );

  // DRAIN SCHEDULER
  logic                egress_step;
  logic [4:0]          egress_alloc;
  logic                issue_valid;
  logic [3:0]          issue_index;
  logic                issue_pair;
  logic [5:0]          issue_stripe;
  logic [3:0]          issue_offset;
  logic                issue_last;
  logic [1:0]          issue_half;

  ecr_drain u_drain (
    .clk          (core_clk),
    .reset        (core_reset),
    .code_m       (code_m),
    .next_ready   (next_ready),
    .next_stripe  (next_stripe),
    .drain_start  (drain_start),
    .port_use     (port_use),
    .drain_grant  (drain_grant),
    .force_grant  (force_grant),
    .drain_addr   (drain_addr),
    .drain_tag    (drain_tag),
    .egress_step  (egress_step),
    .egress_alloc (egress_alloc),
    .issue_valid  (issue_valid),
    .issue_index  (issue_index),
    .issue_pair   (issue_pair),
    .issue_stripe (issue_stripe),
    .issue_offset (issue_offset),
    .issue_last   (issue_last),
    .issue_half   (issue_half)
  );

  // EGRESS
  ecr_egress u_egress (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .issue_pair      (issue_pair),
    .issue_stripe    (issue_stripe),
    .issue_offset    (issue_offset),
    .issue_last      (issue_last),
    .issue_half      (issue_half),
    .alloc_pointer   (egress_alloc),
    .read_step       (egress_step),
    .west_valid      (west_drain_valid),
    .west_pair       (west_drain_pair),
    .west_tag        (west_drain_tag[4:0]),
    .west_data       (west_drain_data),
    .east_valid      (east_drain_valid),
    .east_pair       (east_drain_pair),
    .east_tag        (east_drain_tag[4:0]),
    .east_data       (east_drain_data),
    .egr_tvalid      (egr_tvalid),
    .egr_tready      (egr_tready),
    .egr_tdata       (egr_tdata),
    .egr_tkeep       (egr_tkeep),
    .egr_tuser       (egr_tuser),
    .egr_tlast       (egr_tlast),
    .release_valid   (release_valid),
    .release_stripe  (release_stripe)
  );

  assign ing_release_valid = release_valid;
  assign ing_release_stripe = release_stripe;

  // REGISTERS
  ecr_regs u_regs (
    .clk           (core_clk),
    .reset         (core_reset),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_error (reg_rsp_error),
    .reg_rsp_rdata (reg_rsp_rdata),
    .code_locked   ((busy_count != 6'd0) | (|head_valid)),
    .busy_count    (busy_count),
    .head_stripe   (head_stripe),
    .ingress_close (ingress_close),
    .release_valid (release_valid),
    .drop_valid    (drop_valid),
    .drop_cause    (drop_cause),
    .enable        (enable),
    .code_k        (code_k),
    .code_m        (code_m),
    .coef          (coef)
  );

  // TEST STATUS
  assign unit_drained = ~(|head_valid) & ~lanes_busy;
  assign stripe_busy_any = busy_count != 6'd0;

endmodule
