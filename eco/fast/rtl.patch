diff -ruN a/rtl/ecr_distributor.sv b/rtl/ecr_distributor.sv
--- a/rtl/ecr_distributor.sv	2026-12-26 03:04:44.393338947 +0000
+++ b/rtl/ecr_distributor.sv	2026-12-26 03:10:23.879557035 +0000
@@ -10,7 +10,7 @@
   input  logic [3:0]          head_stale,
   input  logic [3:0]          head_stale_aborted,
   output logic [3:0]          head_pop,
-  input  logic [3:0]          code_k,
+  input  logic [11:0]         code_k_mask,
   input  logic [11:0][31:0]   coef,
   input  logic [47:0]         stripe_idle,
   input  logic [47:0]         stripe_closed,
@@ -67,11 +67,10 @@
     for (int s = 0; s < 12; s++) begin
       coef_table[s] = coef[s];
     end
-    for (int s = 0; s < 16; s++) begin
-      k_mask[s] = 5'(s) < {1'b0, code_k};
-    end
   end
 
+  assign k_mask = {4'd0, code_k_mask};
+
   // HEAD FIELDS
   logic [3:0][9:0]     head_tag;
   logic [3:0][5:0]     head_stripe;
diff -ruN a/rtl/ecr_drain.sv b/rtl/ecr_drain.sv
--- a/rtl/ecr_drain.sv	2026-12-26 03:04:44.393595347 +0000
+++ b/rtl/ecr_drain.sv	2026-12-26 03:15:27.314570883 +0000
@@ -15,6 +15,7 @@
   output logic [6:0]          drain_addr,
   output logic [15:0]         drain_tag,
   input  logic                egress_step,
+  input  logic                egress_skid,
   output logic [4:0]          egress_alloc,
   output logic                issue_valid,
   output logic [3:0]          issue_index,
@@ -273,8 +274,8 @@
       room_two <= 1'b1;
     end else begin
       used <= used_next;
-      room_one <= used_next <= 5'd15;
-      room_two <= used_next <= 5'd14;
+      room_one <= used_next <= (egress_skid ? 5'd14 : 5'd15);
+      room_two <= used_next <= (egress_skid ? 5'd13 : 5'd14);
     end
   end
 
diff -ruN a/rtl/ecr_egress.sv b/rtl/ecr_egress.sv
--- a/rtl/ecr_egress.sv	2026-12-26 03:04:44.393664646 +0000
+++ b/rtl/ecr_egress.sv	2026-12-26 04:07:13.558704972 +0000
@@ -13,6 +13,7 @@
   input  logic                issue_discard,
   input  logic [4:0]          alloc_pointer,
   output logic                read_step,
+  output logic                skid_hold,
   input  logic                west_valid,
   input  logic                west_pair,
   input  logic [4:0]          west_tag,
@@ -28,7 +29,9 @@
   output logic [10:0]         egr_tuser,
   output logic                egr_tlast,
   output logic                release_valid,
-  output logic [5:0]          release_stripe
+  output logic [5:0]          release_stripe,
+  output logic                ing_release_valid,
+  output logic [5:0]          ing_release_stripe
 );
 
   // ENTRIES
@@ -146,21 +149,41 @@
     end
   end
 
-  // PORT REGISTER
-  // A committed beat moves to the port register, which frees its entry. A
-  // beat of an aborted stripe frees its entry without waiting for the port.
+  // RELEASE PORT COPIES
+  // The release output is driven by copies of the registers above, loaded
+  // alike, so that they can sit at the north pins while the originals stay
+  // beside the tracker and the ingress marks.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      ing_release_valid <= 1'b0;
+    end else begin
+      ing_release_valid <= commit_step & meta_last[commit_pointer[3:0]];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (commit_step) begin
+      ing_release_stripe <= meta_stripe[commit_pointer[3:0]];
+    end
+  end
+
+  // BUFFER READ
+  // A committed beat moves into the output slice, which frees its entry. A
+  // beat of an aborted stripe frees its entry without waiting for the slice.
   // The drain counts a skipped entry free a cycle late, which keeps the entry
-  // select off its room adder, so no beat loads in that cycle: the drain
-  // takes one entry back a cycle at most.
-  logic                port_half;
+  // select off its room adder, so no beat moves in that cycle: the drain
+  // takes one entry back a cycle at most. A beat moves only while the output
+  // slice has a free entry, so egr_tready reaches neither the buffer nor the
+  // drain.
   logic                skipped;
   logic                present;
 
   assign skip = (read_pointer != commit_pointer) & meta_discard[read_pointer[3:0]];
-  assign present = (read_pointer != commit_pointer) & ~skip & ~skipped;
-  assign load = present & (~egr_tvalid | egr_tready);
-  assign step = load | skip;
-  assign read_step = load | skipped;
+
+  // The drain counts the second entry of the output slice as an entry of the
+  // buffer, so that the buffer and the beat on the port hold what they held
+  // in release 1.1. It reads the slice as full after an edge that may fill it.
+  assign skid_hold = (slice_count == 2'd2) | load;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -170,32 +193,86 @@
     end
   end
 
+  // OUTPUT SLICE
+  // Two entries, written in turn from the buffer and sent in turn. The port
+  // shows the entry at the read pointer, or the last one sent while the slice
+  // is empty, so egr_tdata holds its last beat. egr_tready reaches only the
+  // pointers and valid bits, and the buffer moves a beat whenever the entry
+  // at the write pointer is free, so one beat a cycle is kept.
+  logic [1:0]          slice_count;
+  logic [1:0]          slice_count_next;
+  logic                write_entry;
+  logic                read_entry;
+  logic                show_entry;
+  logic                send;
+  logic [1:0][255:0]   entry_data;
+  logic [1:0][10:0]    entry_user;
+  logic [1:0]          entry_half;
+  logic [1:0]          entry_last;
+
+  assign present = (read_pointer != commit_pointer) & ~skip & ~skipped;
+  assign load = present & (slice_count != 2'd2);
+  assign step = load | skip;
+  assign read_step = load | skipped;
+  assign send = egr_tvalid & egr_tready;
+  assign slice_count_next = slice_count + {1'b0, load} - {1'b0, send};
+
   always_ff @(posedge clk) begin
     if (reset) begin
+      slice_count <= 2'd0;
+      write_entry <= 1'b0;
+      read_entry <= 1'b0;
+      show_entry <= 1'b0;
       egr_tvalid <= 1'b0;
-    end else if (~egr_tvalid | egr_tready) begin
-      egr_tvalid <= present;
+    end else begin
+      slice_count <= slice_count_next;
+      write_entry <= write_entry ^ load;
+      read_entry <= read_entry ^ send;
+      egr_tvalid <= slice_count_next != 2'd0;
+      if (slice_count_next != 2'd0) begin
+        show_entry <= read_entry ^ send;
+      end
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (load) begin
-      egr_tdata <= data[read_pointer[3:0]];
-      egr_tuser <= {meta_stripe[read_pointer[3:0]], meta_offset[read_pointer[3:0]], meta_pair[read_pointer[3:0]]};
-      port_half <= meta_half[read_pointer[3:0]];
+  for (genvar e = 0; e < 2; e++) begin : g_slice
+    logic slice_clk;
+
+    ecr_clock_gate u_gate (
+      .CLK  (clk),
+      .ENA  (load & (write_entry == 1'(e))),
+      .SE   (scan_en),
+      .GCLK (slice_clk)
+    );
+
+    logic [255:0] held_data;
+    logic [10:0]  held_user;
+    logic         held_half;
+
+    always_ff @(posedge slice_clk) begin
+      held_data <= data[read_pointer[3:0]];
+      held_user <= {meta_stripe[read_pointer[3:0]], meta_offset[read_pointer[3:0]], meta_pair[read_pointer[3:0]]};
+      held_half <= meta_half[read_pointer[3:0]];
     end
-  end
 
-  // Reset, because tlast is a control output and must be known before the
-  // first beat.
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      egr_tlast <= 1'b0;
-    end else if (load) begin
-      egr_tlast <= meta_last[read_pointer[3:0]];
+    assign entry_data[e] = held_data;
+    assign entry_user[e] = held_user;
+    assign entry_half[e] = held_half;
+
+    // Reset, because tlast is a control output and must be known before the
+    // first beat.
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        entry_last[e] <= 1'b0;
+      end else if (load & (write_entry == 1'(e))) begin
+        entry_last[e] <= meta_last[read_pointer[3:0]];
+      end
     end
   end
 
-  assign egr_tkeep = port_half ? 32'h0000FFFF : 32'hFFFFFFFF;
+  assign egr_tdata = entry_data[show_entry];
+  assign egr_tuser = entry_user[show_entry];
+  assign egr_tlast = entry_last[show_entry];
+  assign egr_tkeep = entry_half[show_entry] ? 32'h0000FFFF : 32'hFFFFFFFF;
 
 endmodule
diff -ruN a/rtl/ecr_ingress.sv b/rtl/ecr_ingress.sv
--- a/rtl/ecr_ingress.sv	2026-12-26 03:04:44.393731902 +0000
+++ b/rtl/ecr_ingress.sv	2026-12-26 03:10:07.250184169 +0000
@@ -1,4 +1,4 @@
-// Ingress port register with a two-entry skid buffer.
+// Ingress port slots and the four-entry buffer ahead of the judge.
 module ecr_ingress (
   input  logic         clk,
   input  logic         reset,
@@ -9,6 +9,7 @@
   input  logic [127:0] tdata,
   input  logic [13:0]  tuser,
   input  logic         tlast,
+  output logic         port_valid,
   output logic         head_valid,
   output logic [127:0] head_data,
   output logic [13:0]  head_user,
@@ -21,109 +22,117 @@
   output logic         head_stale_aborted
 );
 
-  // STORAGE
-  logic         spare_valid;
-  logic [13:0]  spare_user;
-  logic         spare_last;
-
-  logic         accept;
+  // OCCUPANCY
+  // A beat taken at an edge waits one cycle in its slot as the port slot and
+  // joins the queue at the next edge. The queue holds slots read_slot onward,
+  // and the port slot's beat sits right behind them.
+  logic         offered;       // tvalid at the last edge
+  logic         offer_open;    // tready at the last edge
+  logic [1:0]   read_slot;
+  logic [2:0]   count;
+  logic [2:0]   count_next;
+  logic [1:0]   port_slot;
+  logic [1:0]   write_slot;
   logic         pop;
-  logic [1:0]   count;
-  logic [1:0]   count_next;
-  logic         head_from_spare;
-  logic         head_from_port;
-  logic         spare_load;
 
-  // OCCUPANCY
-  assign accept = tvalid & tready;
+  assign port_valid = offered & offer_open;
   assign pop = head_pop & head_valid;
-  assign count = {1'b0, head_valid} + {1'b0, spare_valid};
-  assign count_next = count + {1'b0, accept} - {1'b0, pop};
-
-  // LOAD SELECTS
-  // The buffer is never full while tready is high, so a pop and a
-  // beat into a full buffer cannot meet.
-  assign head_from_spare = pop & spare_valid;
-  assign head_from_port = accept & (~head_valid | (pop & ~spare_valid));
-  assign spare_load = accept & head_valid & ~pop;
+  assign port_slot = read_slot + count[1:0];
+  assign write_slot = port_slot + {1'b0, port_valid};
+  assign count_next = count + {2'd0, port_valid} - {2'd0, pop};
 
   // VALID AND READY
-  logic         write_slot;
-  logic         read_slot;
+  // tready assumes a beat at every edge it allows and no pop, so its input
+  // reads neither tvalid nor the judge. Four slots then keep one beat a cycle.
+  logic [2:0]   room_used;
+
+  assign room_used = count + {2'd0, port_valid} + {2'd0, tready};
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      head_valid <= 1'b0;
-      spare_valid <= 1'b0;
+      offer_open <= 1'b0;
       tready <= 1'b0;
-      write_slot <= 1'b0;
-      read_slot <= 1'b0;
+      count <= '0;
+      head_valid <= 1'b0;
+      read_slot <= '0;
     end else begin
-      head_valid <= count_next != 2'd0;
-      spare_valid <= count_next == 2'd2;
-      tready <= open_gate & (count_next != 2'd2);
-      write_slot <= write_slot ^ accept;
-      read_slot <= read_slot ^ pop;
+      offer_open <= tready;
+      tready <= open_gate & (room_used <= 3'd3);
+      count <= count_next;
+      head_valid <= count_next != 3'd0;
+      read_slot <= read_slot + {1'b0, pop};
     end
   end
 
-  // TAGS
   always_ff @(posedge clk) begin
-    if (head_from_spare) begin
-      head_user <= spare_user;
-      head_last <= spare_last;
-    end else if (head_from_port) begin
-      head_user <= tuser;
-      head_last <= tlast;
-    end
+    offered <= tvalid;
   end
 
-  always_ff @(posedge clk) begin
-    if (spare_load) begin
-      spare_user <= tuser;
-      spare_last <= tlast;
-    end
-  end
-
-  // DATA SLOTS
-  // The data stays in the slot it was written to and the head is selected
-  // by read_slot, so the late pop reaches only the tag registers above.
-  logic [1:0][127:0] slot_data;
-
-  for (genvar e = 0; e < 2; e++) begin : g_slot
-    logic slot_clk;
+  // PORT SLOTS
+  // While tready is high the slot after the held beats is free, so it takes
+  // the port's lines at every edge whether or not a beat is offered.
+  logic [3:0][127:0] slot_data;
+  logic [3:0][13:0]  slot_user;
+  logic [3:0]        slot_last;
+
+  for (genvar e = 0; e < 4; e++) begin : g_slot
+    logic         slot_clk;
+    logic [127:0] data;
+    logic [13:0]  user;
+    logic         last;
 
     ecr_clock_gate u_gate (
       .CLK  (clk),
-      .ENA  (accept & (write_slot == 1'(e))),
+      .ENA  (tready & (write_slot == 2'(e))),
       .SE   (scan_en),
       .GCLK (slot_clk)
     );
 
     always_ff @(posedge slot_clk) begin
-      slot_data[e] <= tdata;
+      data <= tdata;
+      user <= tuser;
+      last <= tlast;
     end
+
+    assign slot_data[e] = data;
+    assign slot_user[e] = user;
+    assign slot_last[e] = last;
   end
 
   assign head_data = slot_data[read_slot];
 
+  // HEAD TAGS
+  // The judge reads the head's tags from registers. After a pop the next
+  // slot is the head, so the late pop only selects between two slots.
+  logic [1:0]   next_slot;
+
+  assign next_slot = read_slot + 2'd1;
+
+  always_ff @(posedge clk) begin
+    if (pop) begin
+      head_user <= slot_user[next_slot];
+      head_last <= slot_last[next_slot];
+    end else begin
+      head_user <= slot_user[read_slot];
+      head_last <= slot_last[read_slot];
+    end
+  end
+
   // STALE BEATS
   // A beat held at an edge that releases its stripe belongs to the released
-  // use; one taken at that edge may be the next use's, as in release 1.0. The
-  // first release a held beat sees marks it, with whether that use was
-  // aborted. The marks stay with the data slot, so the pop does not reach
-  // them.
-  logic [1:0]   slot_stale;
-  logic [1:0]   slot_stale_aborted;
+  // use, also while it waits in the port slot; one taken at that edge may be
+  // the next use's, as in release 1.0. The first release a held beat sees
+  // marks it, with whether that use was aborted. A slot's mark clears when
+  // the slot takes the port's lines.
+  logic [3:0]   slot_stale;
+  logic [3:0]   slot_stale_aborted;
 
-  for (genvar e = 0; e < 2; e++) begin : g_stale
-    logic [5:0] held_stripe;
+  for (genvar e = 0; e < 4; e++) begin : g_stale
     logic       take;
     logic       hit;
 
-    assign held_stripe = (read_slot == 1'(e)) ? head_user[13:8] : spare_user[13:8];
-    assign take = accept & (write_slot == 1'(e));
-    assign hit = release_valid & ~slot_stale[e] & (held_stripe == release_stripe);
+    assign take = tready & (write_slot == 2'(e));
+    assign hit = release_valid & ~slot_stale[e] & (slot_user[e][13:8] == release_stripe);
 
     always_ff @(posedge clk) begin
       if (take) begin
diff -ruN a/rtl/ecr_regs.sv b/rtl/ecr_regs.sv
--- a/rtl/ecr_regs.sv	2026-12-26 03:04:44.393831629 +0000
+++ b/rtl/ecr_regs.sv	2026-12-26 03:10:45.591383513 +0000
@@ -23,7 +23,7 @@
   input  logic                queued_abortable,
   input  logic                release_aborted,
   output logic                enable,
-  output logic [3:0]          code_k,
+  output logic [11:0]         code_k_mask,
   output logic [2:0]          code_m,
   output logic [11:0][31:0]   coef,
   output logic                abort_valid,
@@ -126,10 +126,23 @@
   end
 
   // CONFIGURATION
+  logic [3:0]          code_k;
+
+  // The judge reads k as a mask of the shards below it. The mask is loaded
+  // with k from the write data, so no beat sees one without the other.
+  logic [11:0]         write_k_mask;
+
+  always_comb begin
+    for (int s = 0; s < 12; s++) begin
+      write_k_mask[s] = 4'(s) < reg_req_wdata[3:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       enable <= 1'b0;
       code_k <= 4'd12;
+      code_k_mask <= 12'hFFF;
       code_m <= 3'd4;
       coef <= COEF_RESET;
     end else if (write_ok) begin
@@ -138,6 +151,7 @@
       end
       if (reg_req_addr == CODE) begin
         code_k <= reg_req_wdata[3:0];
+        code_k_mask <= write_k_mask;
         code_m <= reg_req_wdata[10:8];
       end
       if (is_coef) begin
diff -ruN a/rtl/ecr_spine.sv b/rtl/ecr_spine.sv
--- a/rtl/ecr_spine.sv	2026-12-26 03:04:44.394103078 +0000
+++ b/rtl/ecr_spine.sv	2026-12-26 03:15:27.315056041 +0000
@@ -89,7 +89,8 @@
 
   assign open_gate = (settle_count == 3'd7) & enable & ~ingress_close;
 
-  // PORT REGISTERS
+  // PORT SLOTS AND BUFFERS
+  logic [3:0]          port_valid;
   logic [3:0]          head_valid;
   logic [3:0][127:0]   head_data;
   logic [3:0][13:0]    head_user;
@@ -112,6 +113,7 @@
       .tdata      (ing_tdata[n]),
       .tuser      (ing_tuser[n]),
       .tlast      (ing_tlast[n]),
+      .port_valid (port_valid[n]),
       .head_valid (head_valid[n]),
       .head_data  (head_data[n]),
       .head_user  (head_user[n]),
@@ -126,7 +128,7 @@
   end
 
   // DISTRIBUTOR
-  logic [3:0]          code_k;
+  logic [11:0]         code_k_mask;
   logic [2:0]          code_m;
   logic [11:0][31:0]   coef;
   logic [47:0]         stripe_idle;
@@ -166,7 +168,7 @@
     .head_stale    (head_stale),
     .head_stale_aborted (head_stale_aborted),
     .head_pop      (head_pop),
-    .code_k        (code_k),
+    .code_k_mask   (code_k_mask),
     .coef          (coef),
     .stripe_idle   (stripe_idle),
     .stripe_closed (stripe_closed),
@@ -226,7 +228,7 @@
   ecr_tracker u_tracker (
     .clk            (core_clk),
     .reset          (core_reset),
-    .code_k         (code_k),
+    .code_k_mask    (code_k_mask),
     .open_valid     (open_valid),
     .open_stripe    (open_stripe),
     .done_valid     (done_valid),
@@ -257,6 +259,7 @@
 
   // DRAIN SCHEDULER
   logic                egress_step;
+  logic                egress_skid;
   logic [4:0]          egress_alloc;
   logic                issue_valid;
   logic [3:0]          issue_index;
@@ -285,6 +288,7 @@
     .drain_addr   (drain_addr),
     .drain_tag    (drain_tag),
     .egress_step  (egress_step),
+    .egress_skid  (egress_skid),
     .egress_alloc (egress_alloc),
     .issue_valid  (issue_valid),
     .issue_index  (issue_index),
@@ -313,6 +317,7 @@
     .issue_discard   (issue_discard),
     .alloc_pointer   (egress_alloc),
     .read_step       (egress_step),
+    .skid_hold       (egress_skid),
     .west_valid      (west_drain_valid),
     .west_pair       (west_drain_pair),
     .west_tag        (west_drain_tag[4:0]),
@@ -328,12 +333,11 @@
     .egr_tuser       (egr_tuser),
     .egr_tlast       (egr_tlast),
     .release_valid   (release_valid),
-    .release_stripe  (release_stripe)
+    .release_stripe  (release_stripe),
+    .ing_release_valid (ing_release_valid),
+    .ing_release_stripe (ing_release_stripe)
   );
 
-  assign ing_release_valid = release_valid;
-  assign ing_release_stripe = release_stripe;
-
   // REGISTERS
   // The new offsets' answer overrides the release 1.0 response registers.
   logic                core_rsp_error;
@@ -368,7 +372,7 @@
     .queued_abortable (queued_abortable),
     .release_aborted (release_aborted),
     .enable        (enable),
-    .code_k        (code_k),
+    .code_k_mask   (code_k_mask),
     .code_m        (code_m),
     .coef          (coef),
     .abort_valid   (abort_valid),
@@ -378,7 +382,7 @@
   );
 
   // TEST STATUS
-  assign unit_drained = ~(|head_valid) & ~lanes_busy;
+  assign unit_drained = ~(|port_valid) & ~(|head_valid) & ~lanes_busy;
   assign stripe_busy_any = busy_count != 6'd0;
 
 endmodule
diff -ruN a/rtl/ecr_tracker.sv b/rtl/ecr_tracker.sv
--- a/rtl/ecr_tracker.sv	2026-12-26 03:04:44.394335402 +0000
+++ b/rtl/ecr_tracker.sv	2026-12-26 03:10:23.879209204 +0000
@@ -2,7 +2,7 @@
 module ecr_tracker (
   input  logic                clk,
   input  logic                reset,
-  input  logic [3:0]          code_k,
+  input  logic [11:0]         code_k_mask,
   input  logic                open_valid,
   input  logic [5:0]          open_stripe,
   input  logic [3:0]          done_valid,
@@ -204,15 +204,11 @@
 
   // STRIPE STATES
   logic [47:0][1:0]    stripe_state;
-  logic [11:0]         k_mask;
   logic [47:0]         all_done;
 
   always_comb begin
-    for (int b = 0; b < 12; b++) begin
-      k_mask[b] = 4'(b) < code_k;
-    end
     for (int s = 0; s < 48; s++) begin
-      all_done[s] = &(shard_done[s] | ~k_mask);
+      all_done[s] = &(shard_done[s] | ~code_k_mask);
       complete[s] = stripe_state[s] == COMPLETE;
       stripe_idle[s] = (stripe_state[s] == IDLE) & ~open_hot[s];
       stripe_closed[s] = stripe_state[s][1] | ((stripe_state[s] == OPEN) & all_done[s]);
