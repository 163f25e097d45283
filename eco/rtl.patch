diff -ruN a/rtl/ecr_ahb_bridge.sv b/rtl/ecr_ahb_bridge.sv
--- a/rtl/ecr_ahb_bridge.sv	2026-12-25 15:20:36.022267864 +0000
+++ b/rtl/ecr_ahb_bridge.sv	2026-12-25 17:44:41.433609465 +0000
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
--- a/rtl/ecr_distributor.sv	2026-12-27 07:48:14.886707824 +0000
+++ b/rtl/ecr_distributor.sv	2026-12-27 07:47:49.304726857 +0000
@@ -8,19 +8,25 @@
   input  logic [3:0][13:0]    head_user,
   input  logic [3:0]          head_last,
   input  logic [3:0]          head_stale,
+  input  logic [3:0]          head_stale_aborted,
   output logic [3:0]          head_pop,
   input  logic [3:0]          code_k,
   input  logic [11:0][31:0]   coef,
   input  logic [47:0]         stripe_idle,
   input  logic [47:0]         stripe_closed,
   input  logic [47:0][11:0]   shard_done,
+  input  logic [47:0]         stripe_aborted,
+  input  logic                abort_valid,
+  input  logic [5:0]          abort_stripe,
+  input  logic                release_valid,
+  input  logic [5:0]          release_stripe,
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
@@ -31,17 +37,18 @@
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
+  logic [3:0]          carry_aborted; // record of an aborted stripe
 
   // JUDGED BEATS
-  logic [3:0]          judged_valid;
   logic [3:0][5:0]     judged_owner;
   logic [3:0][6:0]     judged_addr;
   logic [3:0][127:0]   judged_data;
@@ -80,7 +87,7 @@
       head_stripe[q] = head_user[q][13:8];
       head_shard[q] = head_user[q][7:4];
       head_offset[q] = head_user[q][3:0];
-      first[q] = ~carry_active[q];
+      first[q] = ~carry_active[q] | carry_aborted[q];
       for (int s = 0; s < 48; s++) begin
         stripe_hot[q][s] = head_stripe[q] == 6'(s);
       end
@@ -110,6 +117,19 @@
     end
   end
 
+  // The aborted lookup reads by index, beside the one-hot lookups above, so
+  // it adds no load to their decoders.
+  logic [63:0]         aborted_map;
+  logic [3:0]          head_aborted;
+
+  assign aborted_map = {16'd0, stripe_aborted};
+
+  always_comb begin
+    for (int q = 0; q < 4; q++) begin
+      head_aborted[q] = aborted_map[head_stripe[q]];
+    end
+  end
+
   // LINE PLACEMENT
   // Line 16s+o is split as s = 3t+r, so 16s = 48t + 16r and both
   // quotient and remainder by 6 come from small constant tables.
@@ -147,7 +167,7 @@
       own_pending[q] = judged_valid[q] & judged_last[q] & (judged_tag[q] == head_tag[q]);
       for (int p = 0; p < 4; p++) begin
         if (p != q) begin
-          if (carry_active[p] & ~carry_drop[p] & (carry_tag[p] == head_tag[q])) begin
+          if (carry_active[p] & ~carry_drop[p] & ~carry_aborted[p] & (carry_tag[p] == head_tag[q])) begin
             other_busy[q] = 1'b1;
           end
           if (judged_valid[p] & judged_last[p] & (judged_tag[p] == head_tag[q])) begin
@@ -162,7 +182,7 @@
 
   // DROP RULES
   logic [3:0]          drop;
-  logic [3:0][5:0]     cause;
+  logic [3:0][6:0]     cause;
 
   always_comb begin
     for (int q = 0; q < 4; q++) begin
@@ -203,10 +223,9 @@
         drop[q] = |cause[q];
       end
 
-      // A stale first beat is dropped under rule 2 whatever the rules above
-      // find, so it joins the drop at its last gate. Its flag is set in the
-      // drop events.
-      drop[q] = drop[q] | (first[q] & head_stale[q]);
+      // Rule 2 and stale beats override the rules above, so they join the
+      // drop at its last gate. Their flags are set in the drop events.
+      drop[q] = drop[q] | (first[q] & (head_aborted[q] | head_stale[q]));
     end
   end
 
@@ -277,12 +296,22 @@
   assign head_pop = fire;
 
   // DROP EVENTS
+  // A first beat of an aborted stripe flags rule 2, unless it continues a
+  // shard that was dropped under another rule when the abort came. A stale
+  // first beat, accepted by the release of its stripe, belongs to the
+  // released use and flags rule 2 or 3 as that use was aborted or drained.
+  // A record keeps the flag of its first beat.
+  logic [3:0]          flag_match;
+
   always_comb begin
     for (int q = 0; q < 4; q++) begin
+      flag_match[q] = carry_active[q] & carry_drop[q] & (head_tag[q] == carry_tag[q]);
       drop_valid[q] = fire[q] & drop[q];
       drop_cause[q] = cause[q];
       if (first[q] & head_stale[q]) begin
-        drop_cause[q] = 6'b000010;
+        drop_cause[q] = head_stale_aborted[q] ? 7'b1000000 : 7'b0000010;
+      end else if (first[q] & head_aborted[q]) begin
+        drop_cause[q] = flag_match[q] ? carry_cause[q] : 7'b1000000;
       end
     end
   end
@@ -309,6 +338,42 @@
       end
     end
   end
+
+  // ABORT MARKS
+  // An abort marks every record of its stripe, also one whose first beat is
+  // written in that cycle. The later beats of a marked record are judged as
+  // first beats, so its shard is dropped under rule 2 and the record ends at
+  // a beat of another shard or at the release. A stale record is left as an
+  // ordinary dropped one, because its stripe is no longer aborted. So is the
+  // record of a first beat judged in the release pulse's cycle: that beat was
+  // accepted no later than the edge at which the pulse rose, so it and the
+  // rest of its shard belong to the released use. A beat that continues a
+  // marked record in that cycle keeps the mark, and the record ends at the
+  // release.
+  logic [3:0]          abort_head;
+  logic [3:0]          abort_record;
+  logic [3:0]          release_head;
+  logic [3:0]          abort_continue;
+
+  always_comb begin
+    for (int q = 0; q < 4; q++) begin
+      abort_head[q] = abort_valid & (head_stripe[q] == abort_stripe);
+      abort_record[q] = abort_valid & carry_active[q] & (carry_tag[q][9:4] == abort_stripe);
+      release_head[q] = release_valid & (head_stripe[q] == release_stripe);
+      abort_continue[q] = carry_active[q] & carry_aborted[q] & (carry_tag[q] == head_tag[q]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int q = 0; q < 4; q++) begin
+      if (fire[q] & first[q]) begin
+        carry_aborted[q] <= (head_aborted[q] & ~head_stale[q] & ~(release_head[q] & ~abort_continue[q]))
+                            | abort_head[q];
+      end else if (abort_record[q]) begin
+        carry_aborted[q] <= 1'b1;
+      end
+    end
+  end
 
   // ARBITRATION
   logic [5:0][3:0]     request;
diff -ruN a/rtl/ecr_drain.sv b/rtl/ecr_drain.sv
--- a/rtl/ecr_drain.sv	2026-12-25 15:20:36.022490591 +0000
+++ b/rtl/ecr_drain.sv	2026-12-25 17:14:26.929080883 +0000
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
@@ -315,12 +323,27 @@
     end
   end
 
+  // ABORTS
+  // A queued stripe has not started its drain, because no read of it can be
+  // issued yet, so it can still be aborted, also in the cycle it is taken or
+  // becomes active.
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
+++ b/rtl/ecr_egress.sv	2026-12-25 19:57:32.693126187 +0000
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
@@ -141,17 +147,34 @@
   end
 
   // PORT REGISTER
-  // A committed beat moves to the port register, which frees its entry.
+  // A committed beat moves to the port register, which frees its entry. A
+  // beat of an aborted stripe frees its entry without waiting for the port.
+  // The drain counts a skipped entry free a cycle late, which keeps the entry
+  // select off its room adder, so no beat loads in that cycle: the drain
+  // takes one entry back a cycle at most.
   logic                port_half;
+  logic                skipped;
+  logic                present;
 
-  assign load = (read_pointer != commit_pointer) & (~egr_tvalid | egr_tready);
-  assign read_step = load;
+  assign skip = (read_pointer != commit_pointer) & meta_discard[read_pointer[3:0]];
+  assign present = (read_pointer != commit_pointer) & ~skip & ~skipped;
+  assign load = present & (~egr_tvalid | egr_tready);
+  assign step = load | skip;
+  assign read_step = load | skipped;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      skipped <= 1'b0;
+    end else begin
+      skipped <= skip;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       egr_tvalid <= 1'b0;
     end else if (~egr_tvalid | egr_tready) begin
-      egr_tvalid <= read_pointer != commit_pointer;
+      egr_tvalid <= present;
     end
   end
 
diff -ruN a/rtl/ecr_ingress.sv b/rtl/ecr_ingress.sv
--- a/rtl/ecr_ingress.sv	2026-12-27 08:52:52.406722812 +0000
+++ b/rtl/ecr_ingress.sv	2026-12-27 07:47:49.305028875 +0000
@@ -16,7 +16,9 @@
   input  logic         head_pop,
   input  logic         release_valid,
   input  logic [5:0]   release_stripe,
-  output logic         head_stale
+  input  logic         release_aborted,
+  output logic         head_stale,
+  output logic         head_stale_aborted
 );
 
   // STORAGE
@@ -106,11 +108,13 @@
   assign head_data = slot_data[read_slot];
 
   // STALE BEATS
-  // A beat still held at the edge that samples its stripe's release pulse
-  // belongs to the released use, so it is marked and judged as a beat of a
-  // closed stripe. A beat taken at that edge may be the next use's and is not
-  // marked. The marks stay with the data slot, so the pop does not reach them.
+  // A beat held at an edge that releases its stripe belongs to the released
+  // use; one taken at that edge may be the next use's, as in release 1.0. The
+  // first release a held beat sees marks it, with whether that use was
+  // aborted. The marks stay with the data slot, so the pop does not reach
+  // them.
   logic [1:0]   slot_stale;
+  logic [1:0]   slot_stale_aborted;
 
   for (genvar e = 0; e < 2; e++) begin : g_stale
     logic [5:0] held_stripe;
@@ -119,17 +123,19 @@
 
     assign held_stripe = (read_slot == 1'(e)) ? head_user[13:8] : spare_user[13:8];
     assign take = accept & (write_slot == 1'(e));
-    assign hit = release_valid & (held_stripe == release_stripe);
+    assign hit = release_valid & ~slot_stale[e] & (held_stripe == release_stripe);
 
     always_ff @(posedge clk) begin
       if (take) begin
         slot_stale[e] <= 1'b0;
       end else if (hit) begin
         slot_stale[e] <= 1'b1;
+        slot_stale_aborted[e] <= release_aborted;
       end
     end
   end
 
   assign head_stale = slot_stale[read_slot];
+  assign head_stale_aborted = slot_stale_aborted[read_slot];
 
 endmodule
diff -ruN a/rtl/ecr_regs.sv b/rtl/ecr_regs.sv
--- a/rtl/ecr_regs.sv	2026-12-25 15:20:36.022996068 +0000
+++ b/rtl/ecr_regs.sv	2026-12-25 17:28:14.215738932 +0000
@@ -15,11 +15,21 @@
   input  logic                ingress_close,
   input  logic                release_valid,
   input  logic [3:0]          drop_valid,
-  input  logic [3:0][5:0]     drop_cause,
+  input  logic [3:0][6:0]     drop_cause,
+  input  logic [47:0]         abortable,
+  input  logic                open_pending,
+  input  logic [5:0]          open_pending_stripe,
+  input  logic [5:0]          queued_stripe,
+  input  logic                queued_abortable,
+  input  logic                release_aborted,
   output logic                enable,
   output logic [3:0]          code_k,
   output logic [2:0]          code_m,
-  output logic [11:0][31:0]   coef
+  output logic [11:0][31:0]   coef,
+  output logic                abort_valid,
+  output logic [5:0]          abort_stripe,
+  output logic                answer_okay,
+  output logic [15:0]         answer_data
 );
 
   // WORD ADDRESSES
@@ -29,6 +39,8 @@
   localparam logic [9:0] RELEASE_COUNT = 10'h005;
   localparam logic [9:0] ERROR_FLAGS = 10'h006;
   localparam logic [9:0] DROP_COUNT = 10'h007;
+  localparam logic [9:0] STRIPE_ABORT = 10'h008;
+  localparam logic [9:0] ABORT_COUNT = 10'h009;
 
   // COEFFICIENT RESET VALUES
   // alpha^(s*p) with alpha = 0x02 in GF(2^8) mod 0x11D.
@@ -71,6 +83,48 @@
   assign error = ~known | (reg_req_write & (read_only | refused));
   assign write_ok = reg_req_valid & reg_req_write & ~error;
 
+  // STRIPE ABORT
+  // A write is checked and applied in the cycle after its request, from
+  // registers alone, which keeps the check off the judge and the drain. The
+  // tracker's view is taken in the request's cycle, and a stripe that opened
+  // in that cycle or still waits in the drain's queued slot is seen in the
+  // next. IDs 48 to 63 select zero and are refused.
+  logic                is_abort;
+  logic                is_abort_count;
+  logic [15:0]         abort_count;
+  logic [63:0]         abort_map;
+  logic                abort_request;
+  logic                abort_listed;
+
+  assign is_abort = reg_req_addr == STRIPE_ABORT;
+  assign is_abort_count = reg_req_addr == ABORT_COUNT;
+  assign abort_map = {16'd0, abortable};
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      abort_request <= 1'b0;
+    end else begin
+      abort_request <= reg_req_valid & reg_req_write & is_abort;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    abort_stripe <= reg_req_wdata[5:0];
+    abort_listed <= abort_map[reg_req_wdata[5:0]];
+  end
+
+  assign abort_valid = abort_request & (abort_listed | (open_pending & (open_pending_stripe == abort_stripe)) |
+                                        (queued_abortable & (queued_stripe == abort_stripe)));
+
+  // NEW OFFSETS
+  // The release 1.0 decode answers both offsets with ERROR and zero. These
+  // registers override that answer in the response cycle, so the response
+  // registers keep their logic.
+  always_ff @(posedge clk) begin
+    answer_okay <= reg_req_valid & ~reg_req_write & (is_abort | is_abort_count);
+    answer_data <= (reg_req_valid & ~reg_req_write & is_abort_count) ? abort_count : 16'd0;
+  end
+
   // CONFIGURATION
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -94,10 +148,10 @@
 
   // ERROR FLAGS AND COUNTERS
   // A drop in the cycle of a clearing write is kept, so no event is lost.
-  logic [5:0]          error_flags;
+  logic [6:0]          error_flags;
   logic [15:0]         drop_count;
   logic [31:0]         release_count;
-  logic [5:0]          new_flags;
+  logic [6:0]          new_flags;
   logic [2:0]          new_drops;
   logic [16:0]         drop_sum;
   logic [15:0]         drop_base;
@@ -120,9 +174,10 @@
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
@@ -130,6 +185,9 @@
       if (release_valid) begin
         release_count <= release_count + 32'd1;
       end
+      if (release_aborted) begin
+        abort_count <= abort_count + 16'd1;
+      end
     end
   end
 
@@ -146,7 +204,7 @@
         CODE:          read_data = {21'd0, code_m, 4'd0, code_k};
         TRACKER:       read_data = {14'd0, ingress_close, busy_count != 6'd0, 2'd0, head_stripe, 2'd0, busy_count};
         RELEASE_COUNT: read_data = release_count;
-        ERROR_FLAGS:   read_data[5:0] = error_flags;
+        ERROR_FLAGS:   read_data[6:0] = error_flags;
         DROP_COUNT:    read_data[15:0] = drop_count;
         default:       read_data = '0;
       endcase
diff -ruN a/rtl/ecr_spine.sv b/rtl/ecr_spine.sv
--- a/rtl/ecr_spine.sv	2026-12-27 07:48:08.394671432 +0000
+++ b/rtl/ecr_spine.sv	2026-12-27 07:47:49.305373081 +0000
@@ -96,8 +96,10 @@
   logic [3:0]          head_last;
   logic [3:0]          head_pop;
   logic [3:0]          head_stale;
+  logic [3:0]          head_stale_aborted;
   logic                release_valid;
   logic [5:0]          release_stripe;
+  logic                release_aborted;
 
   for (genvar n = 0; n < 4; n++) begin : g_port
     ecr_ingress u_ingress (
@@ -117,7 +119,9 @@
       .head_pop   (head_pop[n]),
       .release_valid (release_valid),
       .release_stripe (release_stripe),
-      .head_stale (head_stale[n])
+      .release_aborted (release_aborted),
+      .head_stale (head_stale[n]),
+      .head_stale_aborted (head_stale_aborted[n])
     );
   end
 
@@ -134,7 +138,7 @@
   logic [3:0][5:0]     done_stripe;
   logic [3:0][3:0]     done_shard;
   logic [3:0]          drop_valid;
-  logic [3:0][5:0]     drop_cause;
+  logic [3:0][6:0]     drop_cause;
   logic [5:0]          port_use;
   logic [5:0]          drain_grant;
   logic [5:0]          force_grant;
@@ -146,6 +150,10 @@
   logic [5:0][127:0]   lane_data;
   logic [5:0][31:0]    lane_coef;
   logic                lanes_busy;
+  logic [47:0]         stripe_aborted;
+  logic                abort_valid;
+  logic [5:0]          abort_stripe;
+  logic [3:0]          judged_valid;
 
   ecr_distributor u_distributor (
     .clk           (core_clk),
@@ -156,12 +164,18 @@
     .head_user     (head_user),
     .head_last     (head_last),
     .head_stale    (head_stale),
+    .head_stale_aborted (head_stale_aborted),
     .head_pop      (head_pop),
     .code_k        (code_k),
     .coef          (coef),
     .stripe_idle   (stripe_idle),
     .stripe_closed (stripe_closed),
     .shard_done    (shard_done),
+    .stripe_aborted (stripe_aborted),
+    .abort_valid    (abort_valid),
+    .abort_stripe   (abort_stripe),
+    .release_valid  (release_valid),
+    .release_stripe (release_stripe),
     .open_valid    (open_valid),
     .open_stripe   (open_stripe),
     .done_valid    (done_valid),
@@ -179,6 +193,7 @@
     .lane_addr     (lane_addr),
     .lane_data     (lane_data),
     .lane_coef     (lane_coef),
+    .judged_valid  (judged_valid),
     .busy          (lanes_busy)
   );
 
@@ -203,6 +218,10 @@
   logic [5:0]          next_stripe;
   logic [5:0]          busy_count;
   logic [5:0]          head_stripe;
+  logic [47:0]         abortable;
+  logic                open_pending;
+  logic [5:0]          open_pending_stripe;
+  logic                next_discard;
 
   ecr_tracker u_tracker (
     .clk            (core_clk),
@@ -216,6 +235,10 @@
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
@@ -223,7 +246,13 @@
     .next_stripe    (next_stripe),
     .busy_count     (busy_count),
     .head_stripe    (head_stripe),
-    .open_any       (stripe_open_any)
+    .open_any       (stripe_open_any),
+    .abortable      (abortable),
+    .open_pending   (open_pending),
+    .open_pending_stripe (open_pending_stripe),
+    .stripe_aborted (stripe_aborted),
+    .next_discard   (next_discard),
+    .release_aborted (release_aborted)
   );
 
   // DRAIN SCHEDULER
@@ -236,6 +265,9 @@
   logic [3:0]          issue_offset;
   logic                issue_last;
   logic [1:0]          issue_half;
+  logic                issue_discard;
+  logic [5:0]          queued_stripe;
+  logic                queued_abortable;
 
   ecr_drain u_drain (
     .clk          (core_clk),
@@ -243,6 +275,9 @@
     .code_m       (code_m),
     .next_ready   (next_ready),
     .next_stripe  (next_stripe),
+    .next_discard (next_discard),
+    .abort_valid  (abort_valid),
+    .abort_stripe (abort_stripe),
     .drain_start  (drain_start),
     .port_use     (port_use),
     .drain_grant  (drain_grant),
@@ -257,7 +292,10 @@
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
@@ -272,6 +310,7 @@
     .issue_offset    (issue_offset),
     .issue_last      (issue_last),
     .issue_half      (issue_half),
+    .issue_discard   (issue_discard),
     .alloc_pointer   (egress_alloc),
     .read_step       (egress_step),
     .west_valid      (west_drain_valid),
@@ -296,6 +335,15 @@
   assign ing_release_stripe = release_stripe;
 
   // REGISTERS
+  // The new offsets' answer overrides the release 1.0 response registers.
+  logic                core_rsp_error;
+  logic [31:0]         core_rsp_rdata;
+  logic                answer_okay;
+  logic [15:0]         answer_data;
+
+  assign reg_rsp_error = core_rsp_error & ~(answer_okay | abort_valid);
+  assign reg_rsp_rdata = core_rsp_rdata | {16'd0, answer_data};
+
   ecr_regs u_regs (
     .clk           (core_clk),
     .reset         (core_reset),
@@ -304,8 +352,8 @@
     .reg_req_addr  (reg_req_addr),
     .reg_req_wdata (reg_req_wdata),
     .reg_rsp_valid (reg_rsp_valid),
-    .reg_rsp_error (reg_rsp_error),
-    .reg_rsp_rdata (reg_rsp_rdata),
+    .reg_rsp_error (core_rsp_error),
+    .reg_rsp_rdata (core_rsp_rdata),
     .code_locked   ((busy_count != 6'd0) | (|head_valid)),
     .busy_count    (busy_count),
     .head_stripe   (head_stripe),
@@ -313,10 +361,20 @@
     .release_valid (release_valid),
     .drop_valid    (drop_valid),
     .drop_cause    (drop_cause),
+    .abortable     (abortable),
+    .open_pending  (open_pending),
+    .open_pending_stripe (open_pending_stripe),
+    .queued_stripe (queued_stripe),
+    .queued_abortable (queued_abortable),
+    .release_aborted (release_aborted),
     .enable        (enable),
     .code_k        (code_k),
     .code_m        (code_m),
-    .coef          (coef)
+    .coef          (coef),
+    .abort_valid   (abort_valid),
+    .abort_stripe  (abort_stripe),
+    .answer_okay   (answer_okay),
+    .answer_data   (answer_data)
   );
 
   // TEST STATUS
diff -ruN a/rtl/ecr_tracker.sv b/rtl/ecr_tracker.sv
--- a/rtl/ecr_tracker.sv	2026-12-25 15:20:36.023411837 +0000
+++ b/rtl/ecr_tracker.sv	2026-12-25 17:14:26.928711651 +0000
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
@@ -18,7 +22,13 @@
   output logic [5:0]          next_stripe,
   output logic [5:0]          busy_count,
   output logic [5:0]          head_stripe,
-  output logic                open_any
+  output logic                open_any,
+  output logic [47:0]         abortable,
+  output logic                open_pending,
+  output logic [5:0]          open_pending_stripe,
+  output logic [47:0]         stripe_aborted,
+  output logic                next_discard,
+  output logic                release_aborted
 );
 
   localparam logic [1:0] IDLE = 2'd0;
@@ -99,6 +109,28 @@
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
@@ -124,7 +156,34 @@
     end
   end
 
-  assign next_ready = (pending_count != 6'd0) & (|(next_hot & complete));
+  // An aborted stripe starts its drain without being COMPLETE, once no beat
+  // written for it waits in a judged register, so that every such beat is in
+  // its line before the line is read. The wait is registered and so one cycle
+  // late, which is safe because no beat of the stripe is written after the
+  // abort. The count term keeps a stale candidate out: it is replaced only
+  // at a drain start, which fills the drain's queued slot for a cycle, or by
+  // an open into an empty queue.
+  logic                discard_ready;
+  logic                next_held;
+
+  always_comb begin
+    next_held = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      next_held = next_held | (judged_valid[p] & (judged_stripe[p] == next_stripe));
+    end
+  end
+
+  assign next_discard = |(next_hot & aborted);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      discard_ready <= 1'b0;
+    end else begin
+      discard_ready <= (pending_count != 6'd0) & next_discard & ~next_held;
+    end
+  end
+
+  assign next_ready = (pending_count != 6'd0) & ((|(next_hot & complete)) | discard_ready);
   assign head_stripe = (opened & (head_pointer == tail_pointer)) ? opened_stripe : queue[head_pointer];
   assign busy_count = stripe_count + {5'd0, opened};
 
@@ -171,8 +230,11 @@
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
@@ -195,7 +257,19 @@
   always_comb begin
     open_any = opened;
     for (int s = 0; s < 48; s++) begin
-      open_any = open_any | (stripe_state[s] == OPEN);
+      open_any = open_any | ((stripe_state[s] == OPEN) & ~aborted[s]);
+    end
+  end
+
+  // ABORT CHECK
+  assign open_pending = opened;
+  assign open_pending_stripe = opened_stripe;
+
+  // From the cycle after the opening beat is judged until the drain takes the
+  // stripe. The drain scheduler answers for it from then until its reads begin.
+  always_comb begin
+    for (int s = 0; s < 48; s++) begin
+      abortable[s] = ((stripe_state[s] == OPEN) | (stripe_state[s] == COMPLETE) | open_hot[s]) & ~aborted[s];
     end
   end
 
