diff -ruN a/rtl/ecr_ahb_bridge.sv b/rtl/ecr_ahb_bridge.sv
--- a/rtl/ecr_ahb_bridge.sv	2026-12-25 15:20:36.022267864 +0000
+++ b/rtl/ecr_ahb_bridge.sv	2026-12-25 15:21:27.366996362 +0000
@@ -87,13 +87,15 @@
   logic is_status;
   logic is_control;
   logic is_coef;
+  logic is_abort;
   logic is_core;
 
   assign is_id = phase_addr == 10'h000;
   assign is_status = phase_addr == 10'h001;
   assign is_control = (phase_addr[11:5] == 7'h00) & (phase_addr[4:3] != 2'b00);
   assign is_coef = (phase_addr[11:8] == 4'h1) & (phase_addr[7:6] == 2'b00) & (phase_addr[5:2] < 4'd12);
-  assign is_core = is_control | is_coef;
+  assign is_abort = phase_addr[11:3] == 9'h004;
+  assign is_core = is_control | is_coef | is_abort;
 
   // FABRIC SIDE
   ecr_sync #(
diff -ruN a/rtl/ecr_distributor.sv b/rtl/ecr_distributor.sv
--- a/rtl/ecr_distributor.sv	2026-12-25 15:20:36.022423826 +0000
+++ b/rtl/ecr_distributor.sv	2026-12-25 15:21:13.275861361 +0000
@@ -13,13 +13,16 @@
   input  logic [47:0]         stripe_idle,
   input  logic [47:0]         stripe_closed,
   input  logic [47:0][11:0]   shard_done,
+  input  logic [47:0]         stripe_aborted,
+  input  logic                abort_valid,
+  input  logic [5:0]          abort_stripe,
   output logic                open_valid,
   output logic [5:0]          open_stripe,
   output logic [3:0]          done_valid,
   output logic [3:0][5:0]     done_stripe,
   output logic [3:0][3:0]     done_shard,
   output logic [3:0]          drop_valid,
-  output logic [3:0][5:0]     drop_cause,
+  output logic [3:0][6:0]     drop_cause,
   output logic [5:0]          port_use,
   input  logic [5:0]          drain_grant,
   input  logic [5:0]          force_grant,
@@ -30,17 +33,17 @@
   output logic [5:0][6:0]     lane_addr,
   output logic [5:0][127:0]   lane_data,
   output logic [5:0][31:0]    lane_coef,
+  output logic [3:0]          judged_valid,
   output logic                busy
 );
 
   // PORT RECORDS
   logic [3:0]          carry_active;
   logic [3:0]          carry_drop;
-  logic [3:0][5:0]     carry_cause;
+  logic [3:0][6:0]     carry_cause;
   logic [3:0][9:0]     carry_tag;
 
   // JUDGED BEATS
-  logic [3:0]          judged_valid;
   logic [3:0][5:0]     judged_owner;
   logic [3:0][6:0]     judged_addr;
   logic [3:0][127:0]   judged_data;
@@ -95,16 +98,19 @@
   logic [3:0]          head_idle;
   logic [3:0]          head_closed;
   logic [3:0]          head_done;
+  logic [3:0]          head_aborted;
 
   always_comb begin
     for (int q = 0; q < 4; q++) begin
       head_idle[q] = 1'b0;
       head_closed[q] = 1'b0;
       head_done[q] = 1'b0;
+      head_aborted[q] = 1'b0;
       for (int s = 0; s < 48; s++) begin
         head_idle[q] = head_idle[q] | (stripe_hot[q][s] & stripe_idle[s]);
         head_closed[q] = head_closed[q] | (stripe_hot[q][s] & stripe_closed[s]);
         head_done[q] = head_done[q] | (stripe_hot[q][s] & (|(shard_done[s] & shard_hot[q])));
+        head_aborted[q] = head_aborted[q] | (stripe_hot[q][s] & stripe_aborted[s]);
       end
     end
   end
@@ -161,7 +167,7 @@
 
   // DROP RULES
   logic [3:0]          drop;
-  logic [3:0][5:0]     cause;
+  logic [3:0][6:0]     cause;
 
   always_comb begin
     for (int q = 0; q < 4; q++) begin
@@ -190,6 +196,8 @@
       end else begin
         if (range_fault) begin
           cause[q][0] = 1'b1;
+        end else if (head_aborted[q]) begin
+          cause[q][6] = 1'b1;
         end else if (head_closed[q]) begin
           cause[q][1] = 1'b1;
         end else if (shard_fault) begin
@@ -278,6 +286,19 @@
     end
   end
 
+  // ABORT HITS
+  // An abort stops every written shard of its stripe after the beat judged in
+  // its cycle, also a shard whose first beat is that beat.
+  logic [3:0]          abort_head;
+  logic [3:0]          abort_record;
+
+  always_comb begin
+    for (int q = 0; q < 4; q++) begin
+      abort_head[q] = abort_valid & ~drop[q] & (head_stripe[q] == abort_stripe);
+      abort_record[q] = abort_valid & carry_active[q] & ~carry_drop[q] & (carry_tag[q][9:4] == abort_stripe);
+    end
+  end
+
   // PORT RECORD UPDATE
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -295,8 +316,11 @@
     for (int q = 0; q < 4; q++) begin
       if (fire[q] & first[q]) begin
         carry_tag[q] <= head_tag[q];
-        carry_drop[q] <= drop[q];
-        carry_cause[q] <= cause[q];
+        carry_drop[q] <= drop[q] | abort_head[q];
+        carry_cause[q] <= cause[q] | {abort_head[q], 6'd0};
+      end else if (abort_record[q]) begin
+        carry_drop[q] <= 1'b1;
+        carry_cause[q] <= 7'b1000000;
       end
     end
   end
diff -ruN a/rtl/ecr_drain.sv b/rtl/ecr_drain.sv
--- a/rtl/ecr_drain.sv	2026-12-25 15:20:36.022490591 +0000
+++ b/rtl/ecr_drain.sv	2026-12-25 16:44:23.775954917 +0000
@@ -5,6 +5,9 @@
   input  logic [2:0]          code_m,
   input  logic                next_ready,
   input  logic [5:0]          next_stripe,
+  input  logic                next_discard,
+  input  logic                abort_valid,
+  input  logic [5:0]          abort_stripe,
   output logic                drain_start,
   input  logic [5:0]          port_use,
   output logic [5:0]          drain_grant,
@@ -19,7 +22,10 @@
   output logic [5:0]          issue_stripe,
   output logic [3:0]          issue_offset,
   output logic                issue_last,
-  output logic [1:0]          issue_half
+  output logic [1:0]          issue_half,
+  output logic                issue_discard,
+  output logic [5:0]          queued_stripe,
+  output logic                queued_abortable
 );
 
   // PARTITION GEOMETRY
@@ -33,8 +39,9 @@
   // in the next cycle.
   logic                active;
   logic                queued;
-  logic [5:0]          queued_stripe;
   logic [5:0]          stripe;
+  logic                queued_discard;
+  logic                discard;       // aborted stripe, its beats never leave egress
   logic [15:0][5:0]    owner;
   logic [15:0]         remaining;
   logic                advance;
@@ -226,6 +233,7 @@
   assign issue_index = egress_alloc[3:0];
   assign issue_pair = two_beats;
   assign issue_stripe = stripe;
+  assign issue_discard = discard;
   // The pick is one of the remaining lines, so it is the last exactly when
   // one line remains. This keeps the pick off the path to the state.
   assign issue_last = (remaining != 16'd0) & ((remaining & (remaining - 16'd1)) == 16'd0);
@@ -315,12 +323,26 @@
     end
   end
 
+  // ABORTS
+  // A queued stripe has not started its drain, so it can still be aborted,
+  // also in the cycle it is taken or becomes active.
+  logic                abort_next;
+  logic                abort_queued;
+
+  assign abort_next = abort_valid & (abort_stripe == next_stripe);
+  assign abort_queued = abort_valid & (abort_stripe == queued_stripe);
+  assign queued_abortable = queued & ~queued_discard;
+
   always_ff @(posedge clk) begin
     if (drain_start) begin
       queued_stripe <= next_stripe;
+      queued_discard <= next_discard | abort_next;
+    end else if (abort_queued) begin
+      queued_discard <= 1'b1;
     end
     if (advance) begin
       stripe <= queued_stripe;
+      discard <= queued_discard | abort_queued;
     end
   end
 
diff -ruN a/rtl/ecr_egress.sv b/rtl/ecr_egress.sv
--- a/rtl/ecr_egress.sv	2026-12-25 15:20:36.022552096 +0000
+++ b/rtl/ecr_egress.sv	2026-12-25 15:21:20.686770026 +0000
@@ -10,6 +10,7 @@
   input  logic [3:0]          issue_offset,
   input  logic                issue_last,
   input  logic [1:0]          issue_half,
+  input  logic                issue_discard,
   input  logic [4:0]          alloc_pointer,
   output logic                read_step,
   input  logic                west_valid,
@@ -38,6 +39,7 @@
   logic [15:0]         meta_pair;
   logic [15:0]         meta_last;
   logic [15:0]         meta_half;
+  logic [15:0]         meta_discard;
   logic [4:0]          commit_pointer;
   logic [4:0]          read_pointer;
 
@@ -92,12 +94,14 @@
         meta_pair[e] <= 1'b0;
         meta_last[e] <= issue_last & ~issue_pair;
         meta_half[e] <= issue_half[0];
+        meta_discard[e] <= issue_discard;
       end else if (issue_valid & issue_pair & (second_index == 4'(e))) begin
         meta_stripe[e] <= issue_stripe;
         meta_offset[e] <= issue_offset;
         meta_pair[e] <= 1'b1;
         meta_last[e] <= issue_last;
         meta_half[e] <= issue_half[1];
+        meta_discard[e] <= issue_discard;
       end
     end
   end
@@ -107,6 +111,8 @@
   // released only when every beat of it is in the buffer.
   logic                commit_step;
   logic                load;
+  logic                skip;
+  logic                step;
 
   assign commit_step = (commit_pointer != alloc_pointer) & written[commit_pointer[3:0]];
 
@@ -120,14 +126,14 @@
       for (int e = 0; e < 16; e++) begin
         if (arrive_hit[e]) begin
           written[e] <= 1'b1;
-        end else if (load & (read_pointer[3:0] == 4'(e))) begin
+        end else if (step & (read_pointer[3:0] == 4'(e))) begin
           written[e] <= 1'b0;
         end
       end
       if (commit_step) begin
         commit_pointer <= commit_pointer + 5'd1;
       end
-      if (load) begin
+      if (step) begin
         read_pointer <= read_pointer + 5'd1;
       end
       release_valid <= commit_step & meta_last[commit_pointer[3:0]];
@@ -141,17 +147,20 @@
   end
 
   // PORT REGISTER
-  // A committed beat moves to the port register, which frees its entry.
+  // A committed beat moves to the port register, which frees its entry. A
+  // beat of an aborted stripe frees its entry without waiting for the port.
   logic                port_half;
 
-  assign load = (read_pointer != commit_pointer) & (~egr_tvalid | egr_tready);
-  assign read_step = load;
+  assign skip = (read_pointer != commit_pointer) & meta_discard[read_pointer[3:0]];
+  assign load = (read_pointer != commit_pointer) & ~skip & (~egr_tvalid | egr_tready);
+  assign step = load | skip;
+  assign read_step = step;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       egr_tvalid <= 1'b0;
     end else if (~egr_tvalid | egr_tready) begin
-      egr_tvalid <= read_pointer != commit_pointer;
+      egr_tvalid <= (read_pointer != commit_pointer) & ~skip;
     end
   end
 
diff -ruN a/rtl/ecr_regs.sv b/rtl/ecr_regs.sv
--- a/rtl/ecr_regs.sv	2026-12-25 15:20:36.022996068 +0000
+++ b/rtl/ecr_regs.sv	2026-12-25 16:51:02.605393762 +0000
@@ -15,11 +15,17 @@
   input  logic                ingress_close,
   input  logic                release_valid,
   input  logic [3:0]          drop_valid,
-  input  logic [3:0][5:0]     drop_cause,
+  input  logic [3:0][6:0]     drop_cause,
+  input  logic [47:0]         abortable,
+  input  logic [5:0]          queued_stripe,
+  input  logic                queued_abortable,
+  input  logic                release_aborted,
   output logic                enable,
   output logic [3:0]          code_k,
   output logic [2:0]          code_m,
-  output logic [11:0][31:0]   coef
+  output logic [11:0][31:0]   coef,
+  output logic                abort_valid,
+  output logic [5:0]          abort_stripe
 );
 
   // WORD ADDRESSES
@@ -29,6 +35,8 @@
   localparam logic [9:0] RELEASE_COUNT = 10'h005;
   localparam logic [9:0] ERROR_FLAGS = 10'h006;
   localparam logic [9:0] DROP_COUNT = 10'h007;
+  localparam logic [9:0] STRIPE_ABORT = 10'h008;
+  localparam logic [9:0] ABORT_COUNT = 10'h009;
 
   // COEFFICIENT RESET VALUES
   // alpha^(s*p) with alpha = 0x02 in GF(2^8) mod 0x11D.
@@ -47,13 +55,20 @@
   logic                refused;
   logic                error;
   logic                write_ok;
+  logic [63:0]         abort_map;
+  logic                abort_allowed;
 
   assign is_coef = (reg_req_addr[11:6] == 6'b000100) & (reg_req_addr[5:2] < 4'd12);
   assign coef_index = reg_req_addr[5:2];
-  assign known = is_coef | ((reg_req_addr >= CONTROL) & (reg_req_addr <= DROP_COUNT));
-  assign read_only = (reg_req_addr == TRACKER) | (reg_req_addr == RELEASE_COUNT);
+  assign known = is_coef | ((reg_req_addr >= CONTROL) & (reg_req_addr <= ABORT_COUNT));
+  assign read_only = (reg_req_addr == TRACKER) | (reg_req_addr == RELEASE_COUNT) | (reg_req_addr == ABORT_COUNT);
   assign guarded = is_coef | (reg_req_addr == CODE);
 
+  // The tracker answers for a stripe until the drain takes it, and the drain
+  // while the stripe waits there. IDs 48 to 63 read zero and are refused.
+  assign abort_map = {16'd0, abortable};
+  assign abort_allowed = abort_map[reg_req_wdata[5:0]] | (queued_abortable & (queued_stripe == reg_req_wdata[5:0]));
+
   // Code and coefficients change only while every stripe is IDLE and no
   // head beat is being judged, checked in the cycle the write is applied.
   always_comb begin
@@ -66,10 +81,15 @@
         refused = 1'b1;
       end
     end
+    if ((reg_req_addr == STRIPE_ABORT) & ~abort_allowed) begin
+      refused = 1'b1;
+    end
   end
 
   assign error = ~known | (reg_req_write & (read_only | refused));
   assign write_ok = reg_req_valid & reg_req_write & ~error;
+  assign abort_valid = write_ok & (reg_req_addr == STRIPE_ABORT);
+  assign abort_stripe = reg_req_wdata[5:0];
 
   // CONFIGURATION
   always_ff @(posedge clk) begin
@@ -94,10 +114,11 @@
 
   // ERROR FLAGS AND COUNTERS
   // A drop in the cycle of a clearing write is kept, so no event is lost.
-  logic [5:0]          error_flags;
+  logic [6:0]          error_flags;
   logic [15:0]         drop_count;
   logic [31:0]         release_count;
-  logic [5:0]          new_flags;
+  logic [15:0]         abort_count;
+  logic [6:0]          new_flags;
   logic [2:0]          new_drops;
   logic [16:0]         drop_sum;
   logic [15:0]         drop_base;
@@ -120,9 +141,10 @@
       error_flags <= '0;
       drop_count <= '0;
       release_count <= '0;
+      abort_count <= '0;
     end else begin
       if (write_ok & (reg_req_addr == ERROR_FLAGS)) begin
-        error_flags <= (error_flags & ~reg_req_wdata[5:0]) | new_flags;
+        error_flags <= (error_flags & ~reg_req_wdata[6:0]) | new_flags;
       end else begin
         error_flags <= error_flags | new_flags;
       end
@@ -130,6 +152,9 @@
       if (release_valid) begin
         release_count <= release_count + 32'd1;
       end
+      if (release_aborted) begin
+        abort_count <= abort_count + 16'd1;
+      end
     end
   end
 
@@ -146,8 +171,9 @@
         CODE:          read_data = {21'd0, code_m, 4'd0, code_k};
         TRACKER:       read_data = {14'd0, ingress_close, busy_count != 6'd0, 2'd0, head_stripe, 2'd0, busy_count};
         RELEASE_COUNT: read_data = release_count;
-        ERROR_FLAGS:   read_data[5:0] = error_flags;
+        ERROR_FLAGS:   read_data[6:0] = error_flags;
         DROP_COUNT:    read_data[15:0] = drop_count;
+        ABORT_COUNT:   read_data[15:0] = abort_count;
         default:       read_data = '0;
       endcase
     end
diff -ruN a/rtl/ecr_spine.sv b/rtl/ecr_spine.sv
--- a/rtl/ecr_spine.sv	2026-12-25 15:20:36.023104601 +0000
+++ b/rtl/ecr_spine.sv	2026-12-25 16:44:23.776947526 +0000
@@ -128,7 +128,7 @@
   logic [3:0][5:0]     done_stripe;
   logic [3:0][3:0]     done_shard;
   logic [3:0]          drop_valid;
-  logic [3:0][5:0]     drop_cause;
+  logic [3:0][6:0]     drop_cause;
   logic [5:0]          port_use;
   logic [5:0]          drain_grant;
   logic [5:0]          force_grant;
@@ -140,6 +140,10 @@
   logic [5:0][127:0]   lane_data;
   logic [5:0][31:0]    lane_coef;
   logic                lanes_busy;
+  logic [47:0]         stripe_aborted;
+  logic                abort_valid;
+  logic [5:0]          abort_stripe;
+  logic [3:0]          judged_valid;
 
   ecr_distributor u_distributor (
     .clk           (core_clk),
@@ -155,6 +159,9 @@
     .stripe_idle   (stripe_idle),
     .stripe_closed (stripe_closed),
     .shard_done    (shard_done),
+    .stripe_aborted (stripe_aborted),
+    .abort_valid   (abort_valid),
+    .abort_stripe  (abort_stripe),
     .open_valid    (open_valid),
     .open_stripe   (open_stripe),
     .done_valid    (done_valid),
@@ -172,6 +179,7 @@
     .lane_addr     (lane_addr),
     .lane_data     (lane_data),
     .lane_coef     (lane_coef),
+    .judged_valid  (judged_valid),
     .busy          (lanes_busy)
   );
 
@@ -198,6 +206,9 @@
   logic [5:0]          head_stripe;
   logic                release_valid;
   logic [5:0]          release_stripe;
+  logic [47:0]         abortable;
+  logic                next_discard;
+  logic                release_aborted;
 
   ecr_tracker u_tracker (
     .clk            (core_clk),
@@ -211,6 +222,10 @@
     .drain_start    (drain_start),
     .release_valid  (release_valid),
     .release_stripe (release_stripe),
+    .abort_valid    (abort_valid),
+    .abort_stripe   (abort_stripe),
+    .judged_valid   (judged_valid),
+    .judged_stripe  (done_stripe),
     .stripe_idle    (stripe_idle),
     .stripe_closed  (stripe_closed),
     .shard_done     (shard_done),
@@ -218,7 +233,11 @@
     .next_stripe    (next_stripe),
     .busy_count     (busy_count),
     .head_stripe    (head_stripe),
-    .open_any       (stripe_open_any)
+    .open_any       (stripe_open_any),
+    .abortable      (abortable),
+    .stripe_aborted (stripe_aborted),
+    .next_discard   (next_discard),
+    .release_aborted (release_aborted)
   );
 
   // DRAIN SCHEDULER
@@ -231,6 +250,9 @@
   logic [3:0]          issue_offset;
   logic                issue_last;
   logic [1:0]          issue_half;
+  logic                issue_discard;
+  logic [5:0]          queued_stripe;
+  logic                queued_abortable;
 
   ecr_drain u_drain (
     .clk          (core_clk),
@@ -238,6 +260,9 @@
     .code_m       (code_m),
     .next_ready   (next_ready),
     .next_stripe  (next_stripe),
+    .next_discard (next_discard),
+    .abort_valid  (abort_valid),
+    .abort_stripe (abort_stripe),
     .drain_start  (drain_start),
     .port_use     (port_use),
     .drain_grant  (drain_grant),
@@ -252,7 +277,10 @@
     .issue_stripe (issue_stripe),
     .issue_offset (issue_offset),
     .issue_last   (issue_last),
-    .issue_half   (issue_half)
+    .issue_half   (issue_half),
+    .issue_discard (issue_discard),
+    .queued_stripe (queued_stripe),
+    .queued_abortable (queued_abortable)
   );
 
   // EGRESS
@@ -267,6 +295,7 @@
     .issue_offset    (issue_offset),
     .issue_last      (issue_last),
     .issue_half      (issue_half),
+    .issue_discard   (issue_discard),
     .alloc_pointer   (egress_alloc),
     .read_step       (egress_step),
     .west_valid      (west_drain_valid),
@@ -308,10 +337,16 @@
     .release_valid (release_valid),
     .drop_valid    (drop_valid),
     .drop_cause    (drop_cause),
+    .abortable     (abortable),
+    .queued_stripe (queued_stripe),
+    .queued_abortable (queued_abortable),
+    .release_aborted (release_aborted),
     .enable        (enable),
     .code_k        (code_k),
     .code_m        (code_m),
-    .coef          (coef)
+    .coef          (coef),
+    .abort_valid   (abort_valid),
+    .abort_stripe  (abort_stripe)
   );
 
   // TEST STATUS
diff -ruN a/rtl/ecr_tracker.sv b/rtl/ecr_tracker.sv
--- a/rtl/ecr_tracker.sv	2026-12-25 15:20:36.023411837 +0000
+++ b/rtl/ecr_tracker.sv	2026-12-25 16:44:23.775416579 +0000
@@ -11,6 +11,10 @@
   input  logic                drain_start,
   input  logic                release_valid,
   input  logic [5:0]          release_stripe,
+  input  logic                abort_valid,
+  input  logic [5:0]          abort_stripe,
+  input  logic [3:0]          judged_valid,
+  input  logic [3:0][5:0]     judged_stripe,
   output logic [47:0]         stripe_idle,
   output logic [47:0]         stripe_closed,
   output logic [47:0][11:0]   shard_done,
@@ -18,7 +22,11 @@
   output logic [5:0]          next_stripe,
   output logic [5:0]          busy_count,
   output logic [5:0]          head_stripe,
-  output logic                open_any
+  output logic                open_any,
+  output logic [47:0]         abortable,
+  output logic [47:0]         stripe_aborted,
+  output logic                next_discard,
+  output logic                release_aborted
 );
 
   localparam logic [1:0] IDLE = 2'd0;
@@ -99,6 +107,28 @@
     end
   end
 
+  // ABORTED STRIPES
+  logic [47:0]         aborted;
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 48; s++) begin
+      if (reset | (release_valid & (release_stripe == 6'(s)))) begin
+        aborted[s] <= 1'b0;
+      end else if (abort_valid & (abort_stripe == 6'(s))) begin
+        aborted[s] <= 1'b1;
+      end
+    end
+  end
+
+  always_comb begin
+    release_aborted = 1'b0;
+    for (int s = 0; s < 48; s++) begin
+      release_aborted = release_aborted | (release_valid & aborted[s] & (release_stripe == 6'(s)));
+    end
+  end
+
+  assign stripe_aborted = aborted;
+
   // DRAIN CANDIDATE
   // The stripe at the drain pointer is kept in registers, in binary and
   // one-hot, so that the drain start needs no read of the queue.
@@ -124,7 +154,20 @@
     end
   end
 
-  assign next_ready = (pending_count != 6'd0) & (|(next_hot & complete));
+  // An aborted stripe starts its drain without being COMPLETE, but only once
+  // no beat written for it waits in a judged register. That beat then reaches
+  // its line ahead of the drain read.
+  logic                hold;
+
+  always_comb begin
+    hold = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      hold = hold | (judged_valid[p] & (judged_stripe[p] == next_stripe));
+    end
+  end
+
+  assign next_ready = (pending_count != 6'd0) & (|(next_hot & (complete | (aborted & {48{~hold}}))));
+  assign next_discard = |(next_hot & aborted);
   assign head_stripe = (opened & (head_pointer == tail_pointer)) ? opened_stripe : queue[head_pointer];
   assign busy_count = stripe_count + {5'd0, opened};
 
@@ -171,8 +214,11 @@
               stripe_state[s] <= OPEN;
             end
           end
+          // Only an aborted stripe starts its drain while OPEN.
           OPEN: begin
-            if (all_done[s]) begin
+            if (drain_start & next_hot[s]) begin
+              stripe_state[s] <= DRAINING;
+            end else if (all_done[s]) begin
               stripe_state[s] <= COMPLETE;
             end
           end
@@ -195,7 +241,16 @@
   always_comb begin
     open_any = opened;
     for (int s = 0; s < 48; s++) begin
-      open_any = open_any | (stripe_state[s] == OPEN);
+      open_any = open_any | ((stripe_state[s] == OPEN) & ~aborted[s]);
+    end
+  end
+
+  // ABORT CHECK
+  // From the cycle after the opening beat is judged until the drain takes the
+  // stripe. The drain scheduler answers for it from then until its reads begin.
+  always_comb begin
+    for (int s = 0; s < 48; s++) begin
+      abortable[s] = ((stripe_state[s] == OPEN) | (stripe_state[s] == COMPLETE) | open_hot[s]) & ~aborted[s];
     end
   end
 
