--- a/tb/ecr_ref_pkg.sv
+++ b/tb/ecr_ref_pkg.sv
@@ -43,9 +43,9 @@
   localparam logic [11:0] ADDR_ABORT_COUNT = 12'h024;
   localparam logic [11:0] ADDR_COEF = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h0EC7_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0EC7_0130;
   localparam logic [31:0] CODE_RESET = 32'h0000_040C;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1EC7_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2EC7_0001;
 
   // TAP INSTRUCTIONS
   localparam logic [3:0] IR_IDCODE = 4'h1;
--- a/tb/ecr_top_tb.sv
+++ b/tb/ecr_top_tb.sv
@@ -3905,6 +3905,175 @@
     expect_counters();
   endtask
 
+  // ABORTED RECORDS ON EVERY PORT
+  // Upstream cuts a late shard of an aborted stripe short on every port at once, and each port goes on with
+  // a shard of another stripe. Each record of the aborted stripe ends at that shard's first beat, which is
+  // judged as a first beat and written, so TAG_MISMATCH is never flagged.
+  task automatic ports_cut_late_shard();
+    bit okay;
+    int head;
+    int target;
+    int other;
+    int count;
+    head = 30;
+    target = 31;
+    other = 32;
+    ahb_write(ADDR_CODE, 32'h0000_0204);
+    clear_drops();
+    push_shard(3, head, 0, 0, 1, 0, 0);
+    wait_ports_empty(200);
+    core_cycles(4);
+    push_shard(0, target, 0, 0, LINES, 0, 0);
+    wait_ports_empty(200);
+    core_cycles(10);
+    abort_stripe(target, ABORT_OKAY, okay);
+
+    for (int p = 0; p < PORTS; p++) begin
+      push_shard(p, target, 1 + p % 3, 0, 3, 0, 0, 1'b0);
+      push_shard(p, other, p, 0, LINES, 0, 0);
+    end
+    wait_ports_empty(500);
+    core_cycles(20);
+    expect_drops(7'b1000000, 3 * PORTS);
+
+    count = model.release_of[target];
+    abort_stripe(head, ABORT_OKAY, okay);
+    wait_release(target, count, 500, "once the head was aborted");
+    wait_quiet(2000);
+    expect_counters();
+    ahb_write(ADDR_CODE, CODE_RESET);
+  endtask
+
+  // The release sweep of abort_race on another port. A first beat accepted up to the edge at which the pulse
+  // rises is dropped, and so is the rest of its shard, offered three cycles later. With the port slot a beat
+  // accepted one edge before the pulse's edge is judged in the pulse cycle, and one accepted at the pulse's edge
+  // waits in the slot and takes the stale mark. Each swept beat goes into the first entry of its port's
+  // buffer, so that entry's mark is seen after an aborted use and after a drained one.
+  int ring_base [PORTS] = '{default: 0};
+
+  task automatic pad_to_first_entry(int port);
+    int pad;
+    pad = (4 - (accepted[port] - ring_base[port]) % 4) % 4;
+    for (int i = 0; i < pad; i++) push_shard(port, STRIPES + 15, 0, 0, 1, 0, 0);
+    wait_ports_empty(200);
+  endtask
+
+  task automatic release_on_port(int port, bit aborted);
+    logic [31:0] value;
+    bit okay;
+    bit opened;
+    bit either;
+    bit seen [int];
+    int target;
+    int shard;
+    int opener;
+    int closer;
+    int count;
+    longint reference;
+    longint pulse_offset;
+    longint lead;
+    beat_t beat;
+    target = 1;
+    shard = aborted ? 1 : 0;
+    opener = (port == 0) ? 1 : 0;
+    closer = (port == 2) ? 3 : 2;
+    pulse_offset = 0;
+    ahb_write(ADDR_CODE, 32'h0000_0202);
+    for (int trial = -3; trial <= 1; trial++) begin
+      pad_to_first_entry(port);
+      clear_drops();
+      count = model.release_of[target];
+      push_shard(opener, target, 0, 0, 2, 0, 0);
+      wait_ports_empty(200);
+      core_cycles(10);
+      if (aborted) begin
+        abort_plan(0, reference);
+      end else begin
+        reference = core_cycle + 5;
+        push_timed_shard(closer, target, 1, 0, 2, reference);
+      end
+      accept_log[port].delete();
+      log_accepts = 1'b1;
+      if (trial > -3) begin
+        beat = make_beat(target, shard, 0, 1'b0, 0);
+        beat.not_before = reference + pulse_offset + trial;
+        push_beat(port, beat);
+        beat = make_beat(target, shard, 1, 1'b1, 0);
+        beat.not_before = reference + pulse_offset + trial + 3;
+        push_beat(port, beat);
+      end
+      if (aborted) abort_at(target, reference, ABORT_OKAY, okay);
+      wait_release(target, count, 1000, "in the release sweep");
+      wait_ports_empty(300);
+      core_cycles(20);
+      log_accepts = 1'b0;
+      if (trial == -3) begin
+        pulse_offset = release_cycle[target] - reference;
+      end else begin
+        lead = accept_log[port][0] - release_cycle[target];
+        opened = model.stripe[target].state == OPEN;
+        seen[int'(lead)] = 1'b1;
+        $display("port %0d, %s stripe, first beat accepted %0d cycles from the release pulse, its second beat %0d cycles later: %s",
+                 port, pick_word(aborted, "aborted", "drained"), lead, accept_log[port][1] - accept_log[port][0],
+                 pick_word(aborted && lead == -2, "judged in the pulse cycle", pick_word(opened, "opens the ID", "dropped")));
+
+        // A first beat of the aborted stripe judged before the pulse cycle starts a record that ends at the
+        // release, so the later beat may open the ID as well
+        either = aborted && lead <= -3;
+
+        // One judged in the pulse cycle starts an ordinary dropped record. The model, which ends the record at
+        // the release, opens the ID with the later beat, so the unit is checked alone and the core reset.
+        if (aborted && lead == -2) begin
+          ahb_read(ADDR_DROP_COUNT, value);
+          check(value[15:0] == 2, $sformatf("port %0d, DROP_COUNT %0d after a first beat judged in the release pulse's cycle",
+                                            port, value[15:0]));
+          ahb_read(ADDR_ERROR_FLAGS, value);
+          check(value[6:0] == 7'h40, $sformatf("port %0d, ERROR_FLAGS %h after a first beat judged in the release pulse's cycle",
+                                               port, value));
+          wait_ports_empty(300);
+          core_cycles(20);
+          ahb_read(ADDR_TRACKER, value);
+          check(value[5:0] == 6'd0, $sformatf("port %0d, %0d stripes busy after a shard judged from the release pulse's cycle on",
+                                              port, value[5:0]));
+          restart_core();
+          foreach (ring_base[p]) ring_base[p] = accepted[p];
+          continue;
+        end
+        if (!either) begin
+          check(opened == (lead >= 0), $sformatf("port %0d, a first beat accepted %0d cycles from the release pulse: the ID %s",
+                                                 port, lead, pick_word(opened, "opened", "stayed IDLE")));
+          ahb_read(ADDR_DROP_COUNT, value);
+          check(value[15:0] == (lead >= 0 ? 0 : 2),
+                $sformatf("port %0d, DROP_COUNT %0d after a first beat %0d cycles from the release", port, value[15:0], lead));
+          ahb_read(ADDR_ERROR_FLAGS, value);
+          check(value[6:0] == (lead >= 0 ? 7'h00 : (aborted ? 7'h40 : 7'h02)),
+                $sformatf("port %0d, ERROR_FLAGS %h after a first beat %0d cycles from the release", port, value, lead));
+        end
+
+        for (int waited = 0; waited < 2000 && model.stripes_busy() > int'(model.stripe[target].state != IDLE); waited++)
+          core_cycles(1);
+        core_cycles(20);
+        ahb_read(ADDR_TRACKER, value);
+        if (value[5:0] != 6'(model.stripes_busy())) begin
+          if (either)
+            $display("the unit took the other outcome that the ports allow");
+          else
+            fail($sformatf("port %0d, after a first beat %0d cycles from the release pulse the unit has %0d stripes busy, the model %0d",
+                           port, lead, value[5:0], model.stripes_busy()));
+          restart_core();
+          foreach (ring_base[p]) ring_base[p] = accepted[p];
+          continue;
+        end
+        if (opened) push_shard(opener, target, 1 - shard, 0, 2, 0, 0);
+      end
+      wait_quiet(3000);
+      expect_counters();
+    end
+    check(seen.exists(-2) && seen.exists(-1) && seen.exists(0),
+          $sformatf("port %0d: the first beats did not reach the two edges up to the release pulse's and the one after it", port));
+    ahb_write(ADDR_CODE, CODE_RESET);
+  endtask
+
   // Both abort tests start with the latency measurement, and +case= picks the cases that follow it
   task automatic abort_start();
     startup();
@@ -4051,6 +4220,7 @@
       "opens": return 12;
       "abort": return 20;
       "abort_race": return 40;
+      "abort_ports": return 60;
       default: return 0;
     endcase
   endfunction
@@ -4104,4 +4274,10 @@
   initial begin wait (step == 58); if (chosen("arbitration")) race_arbitration(); step = 59; end
   initial begin wait (step == 59); if (chosen("clear")) race_clear(); conclude(); end
 
+  initial begin wait (step == 60); abort_start(); step = 61; end
+  initial begin wait (step == 61); if (chosen("cut")) ports_cut_late_shard(); step = 62; end
+  initial begin wait (step == 62); if (chosen("release")) release_on_port(2, 1'b1); step = 63; end
+  initial begin wait (step == 63); if (chosen("release")) release_on_port(3, 1'b1); step = 64; end
+  initial begin wait (step == 64); if (chosen("release")) release_on_port(3, 1'b0); conclude(); end
+
 endmodule
--- a/tb/mbist_netlist_tb.sv
+++ b/tb/mbist_netlist_tb.sv
@@ -6,7 +6,7 @@
   localparam logic [3:0] IR_IDCODE = 4'h1;
   localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
   localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1EC7_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2EC7_0001;
   localparam int STATUS_BITS = 58;
   localparam real TCK_PERIOD = 20.0;
   localparam int POLL_LIMIT = 400;
