`timescale 1ns/1ps

module ecr_top_tb;
  import ecr_ref_pkg::*;

  typedef struct {
    logic [127:0] data;
    logic [13:0] tuser;
    bit last;
    int gap;                                    // idle cycles before the beat is offered
    int wait_id;                                // held until this stripe has been released
    int wait_count;                             // that many times
    longint not_before;                         // core cycle of the earliest offer
  } beat_t;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  real core_period = 1.0;
  real fabric_period = 2.0;
  real tck_period = 20.0;

  // INGRESS
  logic ing_tvalid [PORTS];
  logic [127:0] ing_tdata [PORTS];
  logic [13:0] ing_tuser [PORTS];
  logic ing_tlast [PORTS];
  wire [3:0] ing_tready;
  wire ing_release_valid;
  wire [5:0] ing_release_stripe;

  // EGRESS
  wire egr_tvalid;
  logic egr_tready = 1'b0;
  wire [255:0] egr_tdata;
  wire [31:0] egr_tkeep;
  wire [10:0] egr_tuser;
  wire egr_tlast;

  // AHB-LITE
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // JTAG AND SCAN
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  // Single slave, so the bus's HREADY is the slave's own
  assign ahb_hready = ahb_hreadyout;

  ecr_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .fabric_clk (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .ing0_tvalid (ing_tvalid[0]),
    .ing0_tready (ing_tready[0]),
    .ing0_tdata (ing_tdata[0]),
    .ing0_tuser (ing_tuser[0]),
    .ing0_tlast (ing_tlast[0]),
    .ing1_tvalid (ing_tvalid[1]),
    .ing1_tready (ing_tready[1]),
    .ing1_tdata (ing_tdata[1]),
    .ing1_tuser (ing_tuser[1]),
    .ing1_tlast (ing_tlast[1]),
    .ing2_tvalid (ing_tvalid[2]),
    .ing2_tready (ing_tready[2]),
    .ing2_tdata (ing_tdata[2]),
    .ing2_tuser (ing_tuser[2]),
    .ing2_tlast (ing_tlast[2]),
    .ing3_tvalid (ing_tvalid[3]),
    .ing3_tready (ing_tready[3]),
    .ing3_tdata (ing_tdata[3]),
    .ing3_tuser (ing_tuser[3]),
    .ing3_tlast (ing_tlast[3]),
    .ing_release_valid (ing_release_valid),
    .ing_release_stripe (ing_release_stripe),
    .egr_tvalid (egr_tvalid),
    .egr_tready (egr_tready),
    .egr_tdata (egr_tdata),
    .egr_tkeep (egr_tkeep),
    .egr_tuser (egr_tuser),
    .egr_tlast (egr_tlast),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hresp (ahb_hresp),
    .jtag_tck (jtag_tck),
    .jtag_tms (jtag_tms),
    .jtag_tdi (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo (jtag_tdo),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // RUN STATE
  string test_name = "";
  int errors = 0;
  real watchdog_ns = 300000.0;
  ecr_model model;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // Posedge counts since a reset was asserted or released
  int core_reset_edges = 0;
  int core_out_edges = 0;
  int fabric_reset_edges = 0;
  bit core_reset_acted = 1'b0;
  bit core_reset_seen = 1'b0;

  // Ingress driver
  beat_t port_queue [PORTS][$];
  bit accept_pending [PORTS];
  bit gap_armed [PORTS];
  int gap_left [PORTS];
  longint accepted [PORTS];
  longint first_accept [PORTS];
  longint last_accept [PORTS];
  longint shard_start [PORTS];                  // cycle of the port's latest first beat
  int accepted_in_cycle [longint];
  int egress_bytes_in_cycle [longint];
  longint tready_high [PORTS];
  int refused_for [PORTS];
  int refused_most [PORTS];                     // longest refusal since the bench last cleared it
  bit log_accepts = 1'b0;
  longint accept_log [PORTS][$];
  bit mbist_window = 1'b0;
  longint closed_streak = 0;
  longint closed_streak_most = 0;

  // Ingress is open only once CONTROL.enable has been written with 1
  bit enable_on = 1'b0;
  longint enable_off_cycle = 0;

  // Egress back-pressure: 0 ready, 1 held low, 2 random, 3 long stretches
  int egress_mode = 0;
  int egress_high_percent = 70;
  int stretch_left = 0;
  bit stretch_high = 1'b1;
  bit egress_hold_pending = 1'b0;
  logic [255:0] held_tdata = '0;
  logic [31:0] held_tkeep = '0;
  logic [10:0] held_tuser = '0;
  logic held_tlast = 1'b0;
  longint egress_accepted = 0;
  longint release_cycle [STRIPES];

  // Event trace between two core cycles, from +trace_from and +trace_to
  longint trace_from = -1;
  longint trace_to = -1;

  localparam int INGRESS_WAIT_MOST = 64;

  // AHB master
  bit ahb_abort = 1'b0;

  // Traffic generator
  bit generator_stop = 1'b0;
  bit generator_running = 1'b0;
  longint generator_last_assign = 0;

  // CLOCK GENERATION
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
    forever begin
      fabric_clk = ~fabric_clk;
      #(fabric_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      jtag_tck = ~jtag_tck;
      #(tck_period / 2.0);
    end
  end

  initial begin
    #(watchdog_ns);
    fail("watchdog: the run did not end in time");
    finish_run();
  end

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 20) finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // RESET VIEWS
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_out_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      if (core_out_edges < 1000000) core_out_edges <= core_out_edges + 1;
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
    end else begin
      fabric_reset_edges <= 0;
    end
  end

  // AHB slave outputs while the fabric domain is in reset
  // The slave's registers see the reset through the two synchronizer stages, so hreadyout is high
  // from the third fabric edge after the port falls.
  always @(negedge fabric_clk) begin
    fabric_cycle++;
    if (!fabric_rst_n && fabric_reset_edges >= 3 && ahb_hreadyout !== 1'b1)
      fail("hreadyout is not high while the fabric domain is in reset");
  end

  function automatic void flush_ingress();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      accept_pending[p] = 1'b0;
      gap_armed[p] = 1'b0;
      gap_left[p] = 0;
    end
  endfunction

  function automatic bit egress_ready_next();
    case (egress_mode)
      0: return 1'b1;
      1: return 1'b0;
      2: return ($urandom_range(99) < egress_high_percent);
      default: begin
        if (stretch_left == 0) begin
          stretch_high = ~stretch_high;
          stretch_left = stretch_high ? $urandom_range(60, 10) : $urandom_range(200, 20);
        end
        stretch_left--;
        return stretch_high;
      end
    endcase
  endfunction

  // CORE CYCLE: RELEASE, EGRESS AND INGRESS
  // Every core-side action happens at the falling edge, so that what is driven and what is seen
  // are both stable at the rising edge that follows.
  always @(negedge core_clk) begin
    core_cycle++;

    if (!core_rst_n) begin
      if (!core_reset_seen) begin
        model.reset();
        flush_ingress();
        enable_on = 1'b0;
        mbist_window = 1'b0;
        egress_hold_pending = 1'b0;
        core_reset_seen = 1'b1;
      end
      // Two synchronizer stages and the port register, so the outputs are low from the third edge
      if (core_reset_edges >= 3) begin
        core_reset_acted = 1'b1;
        if (ing_tready !== 4'b0000) fail($sformatf("ingress tready %b in core reset", ing_tready));
        if (egr_tvalid !== 1'b0) fail("egr_tvalid high in core reset");
        if (ing_release_valid !== 1'b0) fail("ing_release_valid high in core reset");
      end
      for (int p = 0; p < PORTS; p++) drive_port(p, 1'b1);
    end else begin
      core_reset_seen = 1'b0;
      if (core_reset_acted) core_cycle_checks();
    end
  end

  function automatic void drive_port(int p, bit allowed);
    bit offer;
    offer = 1'b0;
    if (accept_pending[p]) begin
      void'(port_queue[p].pop_front());
      accept_pending[p] = 1'b0;
      gap_armed[p] = 1'b0;
    end
    if (allowed && port_queue[p].size() > 0) begin
      if (!gap_armed[p]) begin
        gap_left[p] = port_queue[p][0].gap;
        gap_armed[p] = 1'b1;
      end
      if (gap_left[p] > 0) begin
        gap_left[p]--;
      end else if ((port_queue[p][0].wait_id < 0 || model.release_of[port_queue[p][0].wait_id] >= port_queue[p][0].wait_count) &&
                   core_cycle >= port_queue[p][0].not_before) begin
        offer = 1'b1;
      end
    end
    ing_tvalid[p] = offer;
    if (offer) begin
      ing_tdata[p] = port_queue[p][0].data;
      ing_tuser[p] = port_queue[p][0].tuser;
      ing_tlast[p] = port_queue[p][0].last;
    end
  endfunction

  function automatic void core_cycle_checks();
    string problem;
    int rule;

    // Release pulse
    if (core_cycle >= trace_from && core_cycle <= trace_to)
      $display("trace %0d: tready %b release %b/%0d egress %b%b %h", core_cycle, ing_tready, ing_release_valid,
               ing_release_stripe, egr_tvalid, egr_tready, egr_tuser);
    if (ing_release_valid === 1'b1) begin
      problem = model.release_stripe(int'(ing_release_stripe), core_cycle);
      if (problem != "") fail(problem);
      if (ing_release_stripe < STRIPES) release_cycle[ing_release_stripe] = core_cycle;
    end

    // Egress beat and its hold while tready is low
    egr_tready = egress_ready_next();
    if (egress_hold_pending) begin
      if (egr_tvalid !== 1'b1 || egr_tdata !== held_tdata || egr_tkeep !== held_tkeep || egr_tuser !== held_tuser || egr_tlast !== held_tlast)
        fail("egress beat changed or withdrawn while egr_tready was low");
    end
    if (egr_tvalid === 1'b1 && egr_tready) begin
      problem = model.egress(egr_tdata, egr_tkeep, egr_tuser, egr_tlast);
      if (problem != "") fail(problem);
      egress_accepted++;
      egress_bytes_in_cycle[core_cycle] = $countones(egr_tkeep);
    end else if (egr_tvalid !== 1'b0 && egr_tvalid !== 1'b1) begin
      fail("egr_tvalid is unknown");
    end
    egress_hold_pending = (egr_tvalid === 1'b1) && !egr_tready;
    held_tdata = egr_tdata;
    held_tkeep = egr_tkeep;
    held_tuser = egr_tuser;
    held_tlast = egr_tlast;

    // Ingress closed for 8 cycles after reset ends (two edges after the rise) and until enable
    for (int p = 0; p < PORTS; p++) begin
      if (ing_tready[p] === 1'b1) begin
        tready_high[p]++;
        if (core_out_edges <= 9) fail($sformatf("port %0d tready high %0d edges after core reset rose", p, core_out_edges));
        if (!enable_on && core_cycle > enable_off_cycle) fail($sformatf("port %0d tready high while CONTROL.enable is 0", p));
      end
    end

    closed_streak = (ing_tready === 4'b0000) ? closed_streak + 1 : 0;
    if (closed_streak > closed_streak_most) closed_streak_most = closed_streak;

    // Offer beats and hand accepted ones to the model in port order.
    // Round-robin arbitration and the one-cycle drain guard bound how long an open port can refuse a beat.
    for (int p = 0; p < PORTS; p++) begin
      drive_port(p, 1'b1);
      refused_for[p] = (ing_tvalid[p] && ing_tready[p] !== 1'b1 && enable_on && !mbist_window && core_out_edges > 40) ? refused_for[p] + 1 : 0;
      if (refused_for[p] > refused_most[p]) refused_most[p] = refused_for[p];
      if (refused_for[p] == INGRESS_WAIT_MOST)
        fail($sformatf("port %0d has offered a beat for %0d cycles without tready", p, INGRESS_WAIT_MOST));
      if (ing_tvalid[p] && ing_tready[p] === 1'b1) begin
        accept_pending[p] = 1'b1;
        if (!model.carrying[p]) shard_start[p] = core_cycle;
        rule = model.accept(p, ing_tuser[p], ing_tlast[p], ing_tdata[p], core_cycle);
        if (core_cycle >= trace_from && core_cycle <= trace_to)
          $display("trace %0d: port %0d takes stripe %0d shard %0d offset %0d last %0d, judged %0d", core_cycle, p,
                   ing_tuser[p][13:8], ing_tuser[p][7:4], ing_tuser[p][3:0], ing_tlast[p], rule);
        accepted[p]++;
        if (log_accepts) accept_log[p].push_back(core_cycle);
        if (accepted[p] == 1) first_accept[p] = core_cycle;
        last_accept[p] = core_cycle;
        if (accepted_in_cycle.exists(core_cycle)) accepted_in_cycle[core_cycle]++;
        else accepted_in_cycle[core_cycle] = 1;
      end
    end
  endfunction

  // WAITING
  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(int n);
    repeat (n) @(negedge fabric_clk);
  endtask

  function automatic bit ports_empty();
    for (int p = 0; p < PORTS; p++) if (port_queue[p].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_ports_empty(int limit);
    int waited;
    waited = 0;
    while (!ports_empty()) begin
      core_cycles(1);
      if (++waited > limit) begin
        fail($sformatf("ingress did not take the queued beats within %0d cycles (%0d %0d %0d %0d left)", limit,
                       port_queue[0].size(), port_queue[1].size(), port_queue[2].size(), port_queue[3].size()));
        return;
      end
    end
  endtask

  // Every queued beat taken, every stripe released and every beat seen at egress
  task automatic wait_quiet(int limit);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 6) begin
      core_cycles(1);
      calm = (ports_empty() && model.quiet()) ? calm + 1 : 0;
      if (++waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d stripes busy, %0d released and waiting, egress %s, ports %0d %0d %0d %0d",
                       limit, model.stripes_busy(), model.released_waiting.size(),
                       model.egress_current == null ? "idle" : $sformatf("inside stripe %0d", model.egress_current.id),
                       port_queue[0].size(), port_queue[1].size(), port_queue[2].size(), port_queue[3].size()));
        for (int i = 0; i < STRIPES; i++)
          if (model.stripe[i].state != IDLE)
            $display("  stripe %0d state %0d done %h k %0d", i, model.stripe[i].state, model.stripe[i].done, model.stripe[i].k);
        return;
      end
    end
  endtask

  // TRAFFIC
  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic beat_t make_beat(int id, int shard, int offset, bit last, int gap);
    beat_t beat;
    beat.data = random_data();
    beat.tuser = {id[5:0], shard[3:0], offset[3:0]};
    beat.last = last;
    beat.gap = gap;
    beat.wait_id = -1;
    beat.wait_count = 0;
    beat.not_before = 0;
    return beat;
  endfunction

  function automatic void push_beat(int port, beat_t beat);
    port_queue[port].push_back(beat);
  endfunction

  // A shard of count beats from offset first; gap_max spaces them at random, and ends = 0 leaves tlast for later
  function automatic void push_shard(int port, int id, int shard, int first, int count, int first_gap, int gap_max, bit ends = 1'b1);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat = make_beat(id, shard, first + i, ends && i == count - 1, i == 0 ? first_gap : (gap_max > 0 ? $urandom_range(gap_max) : 0));
      push_beat(port, beat);
    end
  endfunction

  // The shards of a stripe not in skip, shard s on port s mod 4, full length
  function automatic void push_stripe(int id, bit [15:0] skip, int k);
    for (int s = 0; s < k; s++) if (!skip[s]) push_shard(s % PORTS, id, s, 0, LINES, 0, 0);
  endfunction

  // Independent random shard order over a few stripes at a time, until n stripes are out or a stop
  task automatic run_generator(int n, int active_most, int shortest, int longest, int gap_max, int gap_percent);
    int stripe_active [$];
    bit [15:0] shard_left [STRIPES];
    int shard_choice [$];
    bit in_use [STRIPES];
    int released_at_use [STRIPES];
    int started;
    int pick;
    int id;
    int shard;
    int first;
    int count;
    int free_ids [$];
    generator_running = 1'b1;
    for (int i = 0; i < STRIPES; i++) begin
      in_use[i] = 1'b0;
      released_at_use[i] = 0;
    end
    started = 0;
    // A stop lets the open stripes finish; a core reset ends everything at once
    while ((started < n && !generator_stop) || stripe_active.size() > 0) begin
      core_cycles(1);
      if (!core_rst_n) break;

      // Uses of an ID end at its release
      for (int i = 0; i < STRIPES; i++)
        if (in_use[i] && model.release_of[i] != released_at_use[i]) in_use[i] = 1'b0;

      for (int p = 0; p < PORTS; p++) begin
        if (port_queue[p].size() > 3) continue;
        if (stripe_active.size() < active_most && started < n && !generator_stop) begin
          free_ids.delete();
          for (int i = 0; i < STRIPES; i++)
            if (!in_use[i] && model.stripe[i].state == IDLE) free_ids.push_back(i);
          if (free_ids.size() > 0) begin
            id = free_ids[$urandom_range(free_ids.size() - 1)];
            in_use[id] = 1'b1;
            released_at_use[id] = model.release_of[id];
            shard_left[id] = 16'((1 << model.k) - 1);
            stripe_active.push_back(id);
            started++;
          end
        end
        if (stripe_active.size() == 0) continue;
        pick = $urandom_range(stripe_active.size() - 1);
        id = stripe_active[pick];
        shard_choice.delete();
        for (int s = 0; s < 16; s++) if (shard_left[id][s]) shard_choice.push_back(s);
        shard = shard_choice[$urandom_range(shard_choice.size() - 1)];
        shard_left[id][shard] = 1'b0;
        if (shard_left[id] == 0) stripe_active.delete(pick);
        count = $urandom_range(longest, shortest);
        first = $urandom_range(LINES - count);
        push_shard(p, id, shard, first, count, ($urandom_range(99) < gap_percent) ? $urandom_range(gap_max) : 0,
                   ($urandom_range(99) < gap_percent) ? gap_max : 0);
        generator_last_assign = core_cycle;
      end
    end
    generator_running = 1'b0;
  endtask

  function automatic real rate_between(longint from_cycle, longint to_cycle, bit egress);
    longint bytes;
    bytes = 0;
    for (longint c = from_cycle; c <= to_cycle; c++) begin
      if (egress) begin
        if (egress_bytes_in_cycle.exists(c)) bytes += egress_bytes_in_cycle[c];
      end else begin
        if (accepted_in_cycle.exists(c)) bytes += 16 * accepted_in_cycle[c];
      end
    end
    return real'(bytes) / real'(to_cycle - from_cycle + 1);
  endfunction

  // AHB-LITE MASTER
  // ID, STATUS, unmapped addresses and illegal sizes are answered by the fabric side alone,
  // in the second data-phase cycle.
  function automatic bit fabric_answers(logic [11:0] address, logic [2:0] size);
    bit mapped;
    if (size != 3'd2) return 1'b1;
    if (address == ADDR_ID || address == ADDR_STATUS) return 1'b1;
    mapped = (address >= ADDR_CONTROL && address <= ADDR_DROP_COUNT) ||
             (address >= ADDR_COEF && address < ADDR_COEF + 4 * SHARDS);
    return !mapped || address[1:0] != 2'b00;
  endfunction

  // A transfer starts at a falling edge where the bus is free; it returns at the falling edge
  // before its last data-phase edge, so a following call is pipelined behind it.
  task automatic ahb_bus(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                         output logic [31:0] rdata, output bit error, output bit aborted, input bit pipelined);
    int waited;
    int answer;                                 // data-phase cycle with hreadyout or hresp first high
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    waited = 0;
    answer = 0;
    if (!pipelined) @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1 || !fabric_rst_n || ahb_abort) begin
      @(negedge fabric_clk);
      if (++waited > 2000) begin
        fail("AHB bus never free");
        aborted = 1'b1;
        return;
      end
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waited = 0;
    while (!ahb_abort && ahb_hreadyout !== 1'b1) begin
      if (answer == 0 && ahb_hresp === 1'b1) answer = waited + 1;
      @(negedge fabric_clk);
      if (++waited > 400) begin
        fail($sformatf("AHB transfer to %h never completes", address));
        aborted = 1'b1;
        return;
      end
    end
    if (ahb_abort) begin
      aborted = 1'b1;
      return;
    end
    if (answer == 0) answer = waited + 1;
    rdata = ahb_hrdata;
    error = ahb_hresp;

    // Wait states
    if (answer < 2)
      fail($sformatf("%s of %h answered without a wait state", write ? "write" : "read", address));
    else if (fabric_answers(address, size) && answer != 2)
      fail($sformatf("%s of %h (hsize %0d) answered in data-phase cycle %0d, expected the fabric side's answer in cycle 2",
                     write ? "write" : "read", address, size, answer));
  endtask

  // One process owns the bus, so the transfer above is built once; callers queue a request and wait for it.
  bit ahb_write_request [$];
  logic [11:0] ahb_address_request [$];
  logic [31:0] ahb_data_request [$];
  logic [2:0] ahb_size_request [$];
  bit ahb_pipelined_request [$];
  int ahb_requested = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_rdata_done = '0;
  bit ahb_error_done = 1'b0;
  bit ahb_aborted_done = 1'b0;

  initial begin
    logic [31:0] rdata;
    bit error;
    bit aborted;
    forever begin
      wait (ahb_requested > ahb_completed);
      ahb_bus(ahb_write_request.pop_front(), ahb_address_request.pop_front(), ahb_data_request.pop_front(),
              ahb_size_request.pop_front(), rdata, error, aborted, ahb_pipelined_request.pop_front());
      ahb_rdata_done = rdata;
      ahb_error_done = error;
      ahb_aborted_done = aborted;
      ahb_completed++;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output bit error, output bit aborted, input bit pipelined = 1'b0);
    int ticket;
    ahb_write_request.push_back(write);
    ahb_address_request.push_back(address);
    ahb_data_request.push_back(wdata);
    ahb_size_request.push_back(size);
    ahb_pipelined_request.push_back(pipelined);
    ticket = ++ahb_requested;
    wait (ahb_completed >= ticket);
    rdata = ahb_rdata_done;
    error = ahb_error_done;
    aborted = ahb_aborted_done;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0,
                          input bit pipelined = 1'b0);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, '0, 3'd2, rdata, error, aborted, pipelined);
    if (aborted) return;
    if (error != expect_error)
      fail($sformatf("read of %h: %s response, expected %s", address, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  // A write of CONTROL opens ingress from its address phase on; the model follows every OKAY write.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0,
                           input bit pipelined = 1'b0);
    bit error;
    bit aborted;
    logic [31:0] rdata;
    if (address == ADDR_CONTROL && wdata[0]) enable_on = 1'b1;
    ahb_transfer(1'b1, address, wdata, 3'd2, rdata, error, aborted, pipelined);
    if (aborted) return;
    if (error != expect_error)
      fail($sformatf("write of %h to %h: %s response, expected %s", wdata, address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (!error) model_write(address, wdata);
  endtask

  function automatic void model_write(logic [11:0] address, logic [31:0] wdata);
    if (address == ADDR_CONTROL && !wdata[0]) begin
      enable_on = 1'b0;
      enable_off_cycle = core_cycle + 3;
    end
    if (address == ADDR_CODE) begin
      model.k = wdata[3:0];
      model.m = wdata[10:8];
    end
    if (address >= ADDR_COEF && address < ADDR_COEF + 4 * SHARDS) model.coef[(address - ADDR_COEF) / 4] = wdata;
    if (address == ADDR_ERROR_FLAGS) model.flags &= ~wdata[5:0];
    if (address == ADDR_DROP_COUNT) model.drops = 0;
  endfunction

  task automatic ahb_idle(int n = 1);
    @(negedge fabric_clk);
    fabric_cycles(n - 1);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, want, mask));
  endtask

  task automatic expect_reset_registers();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h0, 32'h1);
    expect_register(ADDR_CONTROL, 32'h0, 32'h1);
    expect_register(ADDR_CODE, CODE_RESET, 32'h0000_070F);
    expect_register(ADDR_ERROR_FLAGS, 32'h0, 32'h3F);
    expect_register(ADDR_DROP_COUNT, 32'h0, 32'hFFFF);
    for (int s = 0; s < SHARDS; s++) expect_register(ADDR_COEF + 12'(4 * s), COEF_TABLE[s]);
  endtask

  // Counters and the tracker agree with the model once the unit is quiet
  task automatic expect_counters();
    expect_register(ADDR_TRACKER, 32'h0, 32'h0003_003F);
    expect_register(ADDR_RELEASE_COUNT, 32'(model.releases));
    expect_register(ADDR_DROP_COUNT, 32'(model.drops), 32'hFFFF);
    expect_register(ADDR_ERROR_FLAGS, 32'(model.flags), 32'h3F);
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] value;
    int tries;
    tries = 0;
    value = 32'h1;
    while (value[0] !== 1'b0) begin
      ahb_read(ADDR_STATUS, value);
      if (++tries > 200) begin
        fail("STATUS.core_in_reset never reads 0");
        return;
      end
    end
  endtask

  task automatic enable_ingress();
    ahb_write(ADDR_CONTROL, 32'h1);
    ahb_idle();
  endtask

  // RESETS
  task automatic startup(real core_low = 40.3, real fabric_low = 40.3, real jtag_low = 40.3);
    fork
      begin
        #(core_low);
        core_rst_n = 1'b1;
      end
      begin
        #(fabric_low);
        fabric_rst_n = 1'b1;
      end
      begin
        #(jtag_low);
        jtag_trst_n = 1'b1;
      end
    join
    @(negedge fabric_clk);
    wait_core_out_of_reset();
  endtask

  task automatic core_reset_pulse(real low_ns);
    core_rst_n = 1'b0;
    #(low_ns);
    core_rst_n = 1'b1;
  endtask

  // The master stops its transfer, as a master in the same reset would.
  task automatic fabric_reset_pulse(real low_ns);
    ahb_abort = 1'b1;
    fabric_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #(low_ns);
    fabric_rst_n = 1'b1;
    ahb_abort = 1'b0;
  endtask

  // JTAG
  // TMS and TDI change at the falling edge; TDO, which also changes there, is read a quarter period later.
  task automatic tap_clock(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(tck_period / 4.0);
    tdo = jtag_tdo;
  endtask

  // TAP scans also run in one process: kind 0 resets by TMS, 1 loads IR, 2 scans DR
  int tap_kind_request = 0;
  logic [63:0] tap_data_request = '0;
  int tap_length_request = 0;
  int tap_requested = 0;
  int tap_completed = 0;
  logic [63:0] tap_data_done = '0;

  initial begin
    bit tdo;
    bit [15:0] path;
    int steps;
    int length;
    forever begin
      wait (tap_requested > tap_completed);
      tap_data_done = '0;
      if (tap_kind_request == 0) begin
        path = 16'b0000_0000_0001_1111;
        steps = 6;
      end else if (tap_kind_request == 1) begin
        path = 16'b0000_0000_0000_0110;
        steps = 5;
      end else begin
        path = 16'b0000_0000_0000_0010;
        steps = 4;
      end
      // To Shift-IR or Shift-DR from Run-Test/Idle, or through Test-Logic-Reset
      for (int i = 0; i < steps; i++) tap_clock(path[i], 1'b0, tdo);
      if (tap_kind_request != 0) begin
        length = (tap_kind_request == 1) ? 4 : tap_length_request;
        for (int i = 0; i < length; i++) begin
          tap_clock(i == length - 1, tap_data_request[i], tdo);
          tap_data_done[i] = tdo;
        end
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
      end
      tap_completed++;
    end
  end

  task automatic tap_scan(input int kind, input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    int ticket;
    tap_kind_request = kind;
    tap_data_request = data_in;
    tap_length_request = length;
    ticket = ++tap_requested;
    wait (tap_completed >= ticket);
    data_out = tap_data_done;
  endtask

  task automatic tap_reset();
    logic [63:0] unused;
    tap_scan(0, '0, 0, unused);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1, 64'(code), 4, captured);
    if (captured[3:0] !== IR_CAPTURE) fail($sformatf("IR captured %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  task automatic tap_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_scan(2, data_in, length, data_out);
  endtask

  task automatic expect_idcode();
    logic [63:0] value;
    tap_dr(64'h0, 32, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads %h, expected %h", value[31:0], IDCODE_VALUE));
  endtask

  task automatic mbist_start();
    logic [63:0] value;
    tap_ir(IR_MBIST_CTRL);
    closed_streak_most = 0;
    mbist_window = 1'b1;
    tap_dr(64'h1, 1, value);
    $display("MBIST start requested at core cycle %0d", core_cycle);
  endtask

  task automatic mbist_status(output logic [63:0] status);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(64'h0, 58, status);
  endtask

  // Status once done is set; busy_seen tells whether MBIST_CTRL captured 1 on the way
  task automatic mbist_wait(output logic [63:0] status, output bit busy_seen, input int limit_us = 40);
    logic [63:0] value;
    realtime start;
    start = $realtime;
    busy_seen = 1'b0;
    status = '0;
    while (1) begin
      tap_ir(IR_MBIST_CTRL);
      tap_dr(64'h0, 1, value);
      if (value[0]) begin
        busy_seen = 1'b1;
      end else begin
        mbist_status(status);
        if (status[0]) begin
          mbist_window = 1'b0;
          return;
        end
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("MBIST not done after %0d us (status %h)", limit_us, status));
        return;
      end
    end
  endtask

  // March C- takes at least five operations a word on a 1R1W macro, so ingress must stay closed that long.
  localparam int MARCH_CYCLES_LEAST = 5 * 128;

  function automatic void expect_mbist(logic [63:0] status, bit pass, bit refused, int failing);
    logic [47:0] fail_map;
    fail_map = status[57:10];
    if (!refused)
      check(closed_streak_most >= MARCH_CYCLES_LEAST,
            $sformatf("ingress was closed for at most %0d cycles during MBIST", closed_streak_most));
    check(status[0] === 1'b1, $sformatf("MBIST done is 0 (status %h)", status));
    check(status[1] === pass, $sformatf("MBIST pass is %b, expected %b (status %h)", status[1], pass, status));
    check(status[2] === refused, $sformatf("MBIST refused is %b, expected %b (status %h)", status[2], refused, status));
    check(status[3] === 1'b0, $sformatf("MBIST busy with done set (status %h)", status));
    if (failing >= 0) begin
      check(status[9:4] === 6'(failing), $sformatf("MBIST first_fail %0d, expected %0d", status[9:4], failing));
      check(fail_map === 48'(1) << failing, $sformatf("MBIST fail_map %h, expected only bit %0d", fail_map, failing));
    end else begin
      check(fail_map === '0, $sformatf("MBIST fail_map %h on clean macros", fail_map));
    end
  endfunction

  task automatic mbist_run_clean();
    logic [63:0] status;
    bit busy_seen;
    mbist_start();
    mbist_wait(status, busy_seen);
    expect_mbist(status, 1'b1, 1'b0, -1);
  endtask

  // DROPS
  task automatic expect_drops(bit [5:0] flags, int drops);
    check(model.flags == flags, $sformatf("model flags %b, the case expects %b", model.flags, flags));
    check(model.drops == drops, $sformatf("model drops %0d, the case expects %0d", model.drops, drops));
    expect_register(ADDR_ERROR_FLAGS, 32'(flags), 32'h3F);
    expect_register(ADDR_DROP_COUNT, 32'(drops), 32'hFFFF);
    ahb_write(ADDR_ERROR_FLAGS, 32'h3F);
    ahb_write(ADDR_DROP_COUNT, 32'h0);
    expect_register(ADDR_ERROR_FLAGS, 32'h0, 32'h3F);
    expect_register(ADDR_DROP_COUNT, 32'h0, 32'hFFFF);
  endtask

  // TESTS
  task automatic test_workload();
    int stripes;
    longint from_cycle;
    longint to_cycle;
    real ingress_rate;
    real egress_rate;
    int stalls;
    beat_t beat;
    stripes = 60;
    startup();
    enable_ingress();
    core_cycles(4);

    // Port N carries shards N, N+4 and N+8 of every stripe and starts N cycles after port 0
    for (int i = 0; i < stripes; i++)
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 3; j++)
          for (int offset = 0; offset < LINES; offset++) begin
            beat = make_beat(i % STRIPES, p + 4 * j, offset, offset == LINES - 1, (i == 0 && j == 0 && offset == 0) ? p : 0);
            if (i >= STRIPES && j == 0 && offset == 0) begin
              beat.wait_id = i % STRIPES;
              beat.wait_count = i / STRIPES;
            end
            push_beat(p, beat);
          end
    wait_ports_empty(stripes * 48 * 2 + 200);
    from_cycle = first_accept[3];
    to_cycle = last_accept[0];
    wait_quiet(2000);
    ingress_rate = rate_between(from_cycle, to_cycle, 1'b0);
    egress_rate = rate_between(from_cycle, to_cycle, 1'b1);
    stalls = 0;
    for (longint c = from_cycle; c <= to_cycle; c++)
      if (!accepted_in_cycle.exists(c) || accepted_in_cycle[c] < 4) begin
        stalls++;
        if (stalls <= 4) $display("workload: a port took no beat in core cycle %0d", c);
      end
    $display("workload: %0d port-cycles without a beat in the steady window", stalls);
    $display("FIGURE ingress_bytes_per_cycle %0.3f", ingress_rate);
    $display("FIGURE egress_bytes_per_cycle %0.3f", egress_rate);
    $display("FIGURE steady_start_ns %0.1f", from_cycle * core_period);
    $display("FIGURE steady_end_ns %0.1f", to_cycle * core_period);
    $display("workload: %0d stripes, steady window of %0d cycles", stripes, to_cycle - from_cycle + 1);
    check(ingress_rate >= 64.0, $sformatf("ingress rate %0.3f bytes per cycle is below 64", ingress_rate));
    check(model.releases == stripes, $sformatf("%0d stripes released, expected %0d", model.releases, stripes));
    expect_counters();
  endtask

  task automatic test_random();
    longint from_cycle;
    longint to_cycle;
    real rate;
    startup();
    enable_ingress();
    core_cycles(4);

    // Independent random order at full length, measured
    egress_mode = 0;
    from_cycle = core_cycle + 40;
    run_generator(40, 8, LINES, LINES, 0, 0);
    to_cycle = generator_last_assign;
    wait_quiet(3000);
    rate = rate_between(from_cycle, to_cycle, 1'b0);
    $display("FIGURE random_ingress_bytes_per_cycle %0.3f", rate);

    // All four ports on shards of one stripe, started together
    for (int n = 0; n < 3; n++) begin
      from_cycle = core_cycle + 1;
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 3; j++) push_shard(p, 40 + n, p + 4 * j, 0, LINES, 0, 0);
      wait_ports_empty(1000);
      to_cycle = core_cycle;
      $display("one stripe on four ports: %0.3f bytes per cycle", rate_between(from_cycle, to_cycle, 1'b0));
    end
    wait_quiet(2000);

    // Short shards, idle gaps and random egress back-pressure
    egress_mode = 2;
    egress_high_percent = 60;
    run_generator(30, 6, 1, LINES, 3, 30);
    wait_quiet(6000);
    egress_mode = 0;
    expect_counters();
  endtask

  task automatic test_drops();
    bit [15:0] skip;
    beat_t beat;
    int count;
    startup();
    enable_ingress();
    core_cycles(4);

    // Stripe out of range, before shard out of range
    push_shard(0, 50, 0, 0, 4, 0, 0);
    push_shard(1, 63, 13, 0, 2, 0, 0);
    wait_quiet(500);
    expect_drops(6'b000001, 6);

    // Shard at or above k; the stripe stays IDLE
    push_shard(2, 5, 12, 0, 3, 0, 0);
    push_shard(2, 5, 15, 3, 1, 0, 0);
    wait_quiet(500);
    expect_register(ADDR_TRACKER, 32'h0, 32'h3F);
    expect_drops(6'b000100, 4);

    // Shard already done: resend on the same port after tlast, then on another port
    push_shard(0, 6, 3, 0, LINES, 0, 0);
    push_shard(0, 6, 3, 0, LINES, 0, 0);
    wait_ports_empty(500);
    core_cycles(20);
    push_shard(1, 6, 3, 0, 5, 0, 0);
    wait_ports_empty(500);
    core_cycles(20);
    push_stripe(6, 16'h0008, 12);
    wait_quiet(1000);
    expect_drops(6'b001000, 21);

    // Same shard on two ports: one a few cycles behind, one judged in the same cycle with other data
    push_shard(1, 7, 2, 0, LINES, 0, 2);
    push_shard(2, 7, 2, 0, LINES, 6, 0);
    push_shard(0, 8, 0, 0, LINES, 0, 0);
    push_shard(3, 8, 0, 0, LINES, 0, 0);
    wait_ports_empty(500);
    core_cycles(20);
    check(shard_start[0] == shard_start[3], "ports 0 and 3 did not take their first beats in one cycle");

    // Three ports at once, and port 1 carries the shard
    for (int p = 1; p < PORTS; p++) push_shard(p, 14, 9, 0, LINES, 0, 0);
    wait_ports_empty(500);
    core_cycles(20);
    check(shard_start[1] == shard_start[2] && shard_start[1] == shard_start[3],
          "ports 1 to 3 did not take their first beats in one cycle");

    // A higher port one cycle ahead keeps the shard
    push_shard(3, 15, 6, 0, LINES, 0, 0);
    push_shard(0, 15, 6, 0, LINES, 1, 0);
    wait_ports_empty(500);
    core_cycles(20);
    check(shard_start[3] + 1 == shard_start[0], "port 3 did not take its first beat one cycle before port 0");
    push_stripe(7, 16'h0004, 12);
    push_stripe(8, 16'h0001, 12);
    push_stripe(14, 16'h0200, 12);
    push_stripe(15, 16'h0040, 12);
    wait_quiet(3000);
    expect_drops(6'b010000, 80);

    // COMPLETE stripe waiting behind an OPEN one
    push_shard(0, 20, 0, 0, LINES, 0, 0);
    wait_ports_empty(200);
    core_cycles(10);
    push_stripe(21, 16'h0000, 12);
    wait_ports_empty(500);
    core_cycles(30);
    expect_register(ADDR_TRACKER, 32'h0001_1402, 32'h0001_3F3F);
    push_shard(1, 21, 5, 0, LINES, 0, 0);
    wait_ports_empty(200);
    core_cycles(20);
    push_stripe(20, 16'h0001, 12);
    wait_quiet(1500);
    expect_drops(6'b000010, 16);

    // DRAINING stripe: a next-use beat before the release is dropped, one right after it is taken
    egress_mode = 1;
    push_stripe(9, 16'h0000, 12);
    wait_ports_empty(500);
    core_cycles(60);
    push_shard(2, 9, 0, 0, 4, 0, 0);
    wait_ports_empty(200);
    core_cycles(10);
    count = model.release_of[9];
    for (int offset = 0; offset < LINES; offset++) begin
      beat = make_beat(9, 1, offset, offset == LINES - 1, 0);
      if (offset == 0) begin
        beat.wait_id = 9;
        beat.wait_count = count + 1;
      end
      push_beat(3, beat);
    end
    egress_mode = 0;
    wait_ports_empty(500);
    check(model.stripe[9].state == OPEN, "the next use of stripe 9 did not open it again");
    core_cycles(20);
    push_stripe(9, 16'h0002, 12);
    wait_quiet(1500);
    expect_drops(6'b000010, 4);

    // Tag mismatch inside a shard; the mismatching stripe is not opened
    push_shard(2, 10, 4, 0, 6, 0, 0, 1'b0);
    beat = make_beat(11, 4, 6, 1'b0, 0);
    push_beat(2, beat);
    beat = make_beat(10, 5, 6, 1'b0, 0);
    push_beat(2, beat);
    push_shard(2, 10, 4, 6, 10, 0, 0);
    wait_ports_empty(500);
    core_cycles(20);
    expect_register(ADDR_TRACKER, 32'h0001_0A01, 32'h0001_3F3F);
    push_stripe(10, 16'h0010, 12);
    wait_quiet(1500);
    expect_drops(6'b100000, 2);

    // A mismatched beat with tlast ends the record, and the shard it cut short is not done
    push_shard(1, 13, 2, 0, 8, 0, 0, 1'b0);
    push_beat(1, make_beat(13, 3, 8, 1'b1, 0));
    push_shard(1, 13, 3, 0, LINES, 0, 0);
    wait_ports_empty(500);
    core_cycles(20);
    push_stripe(13, 16'h000C, 12);
    wait_ports_empty(500);
    core_cycles(60);
    expect_register(ADDR_TRACKER, 32'h0001_0D01, 32'h0001_3F3F);
    push_shard(3, 13, 2, 8, 8, 0, 0);
    wait_quiet(1500);
    expect_drops(6'b100000, 1);

    // Duplicate that starts while the stripe drains and ends after it is IDLE
    egress_mode = 1;
    push_stripe(12, 16'h0000, 12);
    wait_ports_empty(500);
    core_cycles(60);
    push_shard(3, 12, 7, 0, 3, 0, 0, 1'b0);
    wait_ports_empty(200);
    count = model.release_of[12];
    for (int offset = 3; offset < LINES; offset++) begin
      beat = make_beat(12, 7, offset, offset == LINES - 1, offset == 3 ? 3 : 0);
      if (offset == 3) begin
        beat.wait_id = 12;
        beat.wait_count = count + 1;
      end
      push_beat(3, beat);
    end
    core_cycles(10);
    egress_mode = 0;
    wait_quiet(1500);
    expect_register(ADDR_TRACKER, 32'h0, 32'h3F);
    expect_drops(6'b000010, 16);
    push_stripe(12, 16'h0000, 12);
    wait_quiet(1500);

    // Flags clear one bit at a time
    push_shard(0, 50, 0, 0, 1, 0, 0);
    push_shard(1, 5, 13, 0, 1, 0, 0);
    wait_quiet(500);
    expect_register(ADDR_ERROR_FLAGS, 32'h5, 32'h3F);
    ahb_write(ADDR_ERROR_FLAGS, 32'h1);
    expect_register(ADDR_ERROR_FLAGS, 32'h4, 32'h3F);
    ahb_write(ADDR_ERROR_FLAGS, 32'h4);
    expect_register(ADDR_ERROR_FLAGS, 32'h0, 32'h3F);
    ahb_write(ADDR_DROP_COUNT, 32'h0);

    // Drop count saturates
    for (int p = 0; p < PORTS; p++) push_shard(p, 50 + p, 0, 0, 16400, 0, 0);
    wait_quiet(20000);
    check(model.drops == 16'hFFFF, "model drop count does not saturate");
    expect_counters();
  endtask

  task automatic test_backpressure();
    int order [STRIPES];
    int shards [$];
    int first_open;
    startup();
    enable_ingress();
    core_cycles(4);

    // Random traffic under long stretches of egr_tready low
    egress_mode = 3;
    run_generator(16, 6, LINES, LINES, 0, 0);
    wait_quiet(20000);

    // Fill the release queue: every stripe OPEN with shard 0
    egress_mode = 0;
    foreach (order[i]) order[i] = i;
    order.shuffle();
    for (int i = 0; i < STRIPES; i++) push_shard(i % PORTS, order[i], 0, 0, LINES, (i < PORTS) ? 2 * i : 0, 0);
    wait_ports_empty(2000);
    core_cycles(20);
    check(model.stripes_busy() == STRIPES, "the model does not have every stripe open");
    expect_register(ADDR_TRACKER, 32'h0001_0030 | (32'(order[0]) << 8), 32'h0001_3F3F);

    // Stripe IDs run out: a 49th stripe can only be out of range
    push_shard(0, 48, 0, 0, LINES, 0, 0);
    wait_ports_empty(200);
    core_cycles(10);
    expect_drops(6'b000001, 16);

    // Complete them all in random shard order under back-pressure
    egress_mode = 3;
    for (int i = 0; i < STRIPES; i++)
      for (int s = 1; s < SHARDS; s++) shards.push_back(i * 16 + s);
    shards.shuffle();
    foreach (shards[n]) push_shard($urandom_range(PORTS - 1), shards[n] / 16, shards[n] % 16, 0, LINES, 0, 0);
    wait_quiet(60000);
    egress_mode = 0;
    check(model.releases == 16 + STRIPES, $sformatf("%0d releases, expected %0d", model.releases, 16 + STRIPES));
    expect_counters();
  endtask

  // A COEF write swept across the cycle in which a first beat is judged
  task automatic coef_race_sweep();
    logic [31:0] old_coef;
    logic [31:0] new_coef;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int okay_count;
    int error_count;
    int id;
    int offset;
    longint write_done_cycle;
    beat_t beat;
    okay_count = 0;
    error_count = 0;
    ahb_write(ADDR_CODE, 32'h0000_0401);
    for (int delay = -14; delay <= 20; delay++) begin
      id = (delay + 14) % 40;
      offset = $urandom_range(15);
      old_coef = model.coef[0];
      new_coef = {$urandom} | 32'h0101_0101;
      egress_mode = 1;
      @(negedge fabric_clk);
      beat = make_beat(id, 0, offset, 1'b1, 14 + delay);
      push_beat(0, beat);
      fabric_cycles(7);
      ahb_transfer(1'b1, ADDR_COEF, new_coef, 3'd2, rdata, error, aborted, 1'b1);
      write_done_cycle = core_cycle;
      ahb_idle();
      wait_ports_empty(100);
      core_cycles(10);
      if (error) begin
        error_count++;
      end else begin
        okay_count++;
        model.coef[0] = new_coef;
        // The write landed before the beat was judged, since the stripe then stayed out of IDLE
        model.recoef(id, 0, offset, beat.data, old_coef, new_coef);
      end
      expect_register(ADDR_COEF, model.coef[0]);
      egress_mode = 0;
      wait_quiet(500);
    end
    $display("COEF write against a first beat: %0d OKAY, %0d ERROR", okay_count, error_count);
    check(okay_count > 0 && error_count > 0, "the COEF sweep did not reach both outcomes");
    ahb_write(ADDR_CODE, CODE_RESET);
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] coefs [SHARDS];
    int codes [6][2];
    bit error;
    bit aborted;
    longint taken_before;
    startup();

    // Reset values and ingress closed until enable
    expect_reset_registers();
    expect_register(ADDR_TRACKER, 32'h0, 32'h0003_003F);
    expect_register(ADDR_RELEASE_COUNT, 32'h0);
    push_shard(0, 1, 0, 0, 1, 0, 0);
    core_cycles(200);
    check(accepted[0] == 0, "a beat was accepted before CONTROL.enable was set");
    enable_ingress();
    wait_ports_empty(100);
    core_cycles(20);
    expect_register(ADDR_CONTROL, 32'h1, 32'h1);
    expect_register(ADDR_TRACKER, 32'h0001_0101, 32'h0001_3F3F);

    // CODE and COEF writes with a stripe open change nothing
    ahb_write(ADDR_CODE, 32'h0000_0305, 1'b1);
    ahb_write(ADDR_COEF + 12'h8, 32'h1234_5678, 1'b1);
    expect_register(ADDR_CODE, CODE_RESET, 32'h070F);
    expect_register(ADDR_COEF + 12'h8, COEF_TABLE[2]);
    push_stripe(1, 16'h0001, 12);
    wait_quiet(1000);

    // Read-only registers, unmapped addresses and sizes
    ahb_write(ADDR_ID, 32'h0, 1'b1);
    ahb_write(ADDR_STATUS, 32'h1, 1'b1);
    ahb_write(ADDR_TRACKER, 32'h3F, 1'b1);
    ahb_write(ADDR_RELEASE_COUNT, 32'h5, 1'b1);
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h020 : (i == 1) ? 12'h024 : (i == 2) ? 12'h0FC : (i == 3) ? 12'h130 :
                (i == 4) ? 12'h134 : (i == 5) ? 12'h200 : (i == 6) ? 12'h800 : 12'hFFC;
      ahb_read(address, value, 1'b1);
      ahb_write(address, 32'hFFFF_FFFF, 1'b1);
    end
    for (int size = 0; size < 2; size++) begin
      ahb_transfer(1'b0, ADDR_ID, '0, 3'(size), value, error, aborted);
      check(error, $sformatf("read of ID with hsize %0d is not an ERROR", size));
      ahb_transfer(1'b1, ADDR_CONTROL, 32'h0, 3'(size), value, error, aborted);
      check(error, $sformatf("write of CONTROL with hsize %0d is not an ERROR", size));
      ahb_transfer(1'b1, ADDR_CODE, 32'h0000_0201, 3'(size), value, error, aborted);
      check(error, $sformatf("write of CODE with hsize %0d is not an ERROR", size));
    end
    ahb_idle();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, 32'h1, 32'h1);
    expect_register(ADDR_CODE, CODE_RESET, 32'h070F);
    expect_register(ADDR_RELEASE_COUNT, 32'(model.releases));

    // CODE out of range
    ahb_write(ADDR_CODE, 32'h0000_0400, 1'b1);
    ahb_write(ADDR_CODE, 32'h0000_040D, 1'b1);
    ahb_write(ADDR_CODE, 32'h0000_040F, 1'b1);
    ahb_write(ADDR_CODE, 32'h0000_000C, 1'b1);
    ahb_write(ADDR_CODE, 32'h0000_050C, 1'b1);
    ahb_write(ADDR_CODE, 32'h0000_070C, 1'b1);
    expect_register(ADDR_CODE, CODE_RESET, 32'h070F);

    // Other codes, odd m among them, with a shard at k dropped
    codes = '{'{5, 3}, '{7, 1}, '{3, 2}, '{1, 4}, '{12, 3}, '{2, 1}};
    foreach (codes[i]) begin
      ahb_write(ADDR_CODE, 32'(codes[i][1] << 8 | codes[i][0]));
      expect_register(ADDR_CODE, 32'(codes[i][1] << 8 | codes[i][0]), 32'h070F);
      run_generator(4, 3, LINES, LINES, 0, 0);
      wait_quiet(3000);
      if (codes[i][0] < 12) push_shard(1, 30, codes[i][0], 0, 2, 0, 0);
      wait_quiet(3000);
      expect_counters();
    end
    ahb_write(ADDR_ERROR_FLAGS, 32'h3F);
    ahb_write(ADDR_DROP_COUNT, 32'h0);
    ahb_write(ADDR_CODE, CODE_RESET);

    // Coefficients of our own, one of them zero
    for (int s = 0; s < SHARDS; s++) begin
      coefs[s] = (s == 4) ? 32'h0 : $urandom;
      ahb_write(ADDR_COEF + 12'(4 * s), coefs[s]);
    end
    for (int s = 0; s < SHARDS; s++) expect_register(ADDR_COEF + 12'(4 * s), coefs[s]);
    run_generator(4, 4, LINES, LINES, 0, 0);
    wait_quiet(3000);

    coef_race_sweep();

    // CONTROL.enable cleared in mid-traffic holds the ports, and setting it again resumes them
    for (int i = 0; i < 4; i++) push_stripe(32 + i, 16'h0000, 12);
    core_cycles(40);
    ahb_write(ADDR_CONTROL, 32'h0);
    taken_before = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    core_cycles(100);
    check(accepted[0] + accepted[1] + accepted[2] + accepted[3] <= taken_before + 12, "ingress kept accepting with CONTROL.enable at 0");
    expect_register(ADDR_CONTROL, 32'h0, 32'h1);
    enable_ingress();
    wait_quiet(3000);
    expect_counters();
  endtask

  task automatic poll_status_then_enable();
    logic [31:0] value;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    value = 32'h1;
    while (value[0] !== 1'b0) begin
      ahb_transfer(1'b0, ADDR_STATUS, '0, 3'd2, value, error, aborted, tries > 0);
      check(!error, "STATUS read gave ERROR");
      if (++tries > 200) begin
        fail("STATUS.core_in_reset never reads 0");
        return;
      end
    end
    // Pipelined, so this write's address phase is the first fabric cycle after the read
    ahb_write(ADDR_CONTROL, 32'h1, 1'b0, 1'b1);
    ahb_idle();
  endtask

  task automatic core_reset_in_traffic(real low_ns, bit access_during);
    logic [31:0] value;
    egress_mode = 2;
    egress_high_percent = 80;
    generator_stop = 1'b0;
    fork
      run_generator(1000, 6, 4, LINES, 2, 20);
    join_none
    core_cycles($urandom_range(700, 250));
    #(0.05 + $urandom_range(900) / 1000.0);
    generator_stop = 1'b1;
    fork
      core_reset_pulse(low_ns);
    join_none
    core_cycles(2);
    egress_mode = 0;

    // A stripe offered on every port from reset on
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < 3; j++) push_shard(p, 3, p + 4 * j, 0, LINES, 0, 0);

    if (access_during) begin
      fabric_cycles(5);
      ahb_read(ADDR_CONTROL, value, 1'b1);
      ahb_write(ADDR_CODE, 32'h0000_0305, 1'b1);
      ahb_read(ADDR_DROP_COUNT, value, 1'b1);
      ahb_read(ADDR_ID, value);
      check(value === ID_VALUE, "ID wrong during core reset");
      ahb_read(ADDR_STATUS, value);
      check(value[0] === 1'b1, "STATUS.core_in_reset is 0 during core reset");
      check(!core_rst_n, "the core reset ended before the accesses made during it");
    end
    wait (core_rst_n && !generator_running);
    poll_status_then_enable();
    expect_reset_registers_after_enable();
    wait_quiet(3000);
    expect_counters();
  endtask

  task automatic expect_reset_registers_after_enable();
    expect_register(ADDR_CODE, CODE_RESET, 32'h070F);
    expect_register(ADDR_ERROR_FLAGS, 32'h0, 32'h3F);
    expect_register(ADDR_DROP_COUNT, 32'h0, 32'hFFFF);
    for (int s = 0; s < SHARDS; s++) expect_register(ADDR_COEF + 12'(4 * s), COEF_TABLE[s]);
  endtask

  task automatic test_core_reset();
    logic [63:0] status;
    logic [31:0] value;
    bit error;
    bit aborted;
    bit tdo;
    startup();
    expect_idcode();
    enable_ingress();
    mbist_run_clean();

    // A core reset after MBIST_STATUS is selected clears what the next Capture-DR loads
    tap_ir(IR_MBIST_STATUS);
    core_reset_pulse(16.0);
    poll_status_then_enable();
    tap_dr(64'h0, 58, status);
    check(status === 64'h0, $sformatf("MBIST status %h captured after a core reset, expected cleared", status));

    // Test mode takes core_rst_n past its synchronizer
    ahb_write(ADDR_CODE, 32'h0000_0305);
    @(negedge core_clk);
    test_mode = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    check(ing_tready === 4'b0000, $sformatf("ingress tready %b one edge into a core reset in test mode", ing_tready));
    core_cycles(15);
    core_rst_n = 1'b1;
    core_cycles(3);
    test_mode = 1'b0;
    poll_status_then_enable();
    expect_register(ADDR_CODE, CODE_RESET, 32'h070F);

    // State that the reset must clear
    ahb_write(ADDR_CODE, 32'h0000_0206);
    ahb_write(ADDR_COEF + 12'h4, 32'h1122_3344);
    push_shard(0, 55, 0, 0, 3, 0, 0);
    wait_quiet(300);

    // Minimum length, in mid-traffic
    core_reset_in_traffic(16.0, 1'b0);
    mbist_status(status);
    check(status === 64'h0, $sformatf("MBIST status %h after core reset, expected cleared", status));

    // Longer, with core accesses during it
    ahb_write(ADDR_CODE, 32'h0000_0107);
    core_reset_in_traffic(120.0, 1'b1);

    // In the middle of MBIST, 4 ns after the TAP enters Capture-DR of MBIST_STATUS
    mbist_start();
    tap_ir(IR_MBIST_STATUS);
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    @(posedge jtag_tck);
    #4.0;
    fork
      core_reset_pulse(16.0);
    join_none
    tap_clock(1'b0, 1'b0, tdo);
    status = '0;
    for (int i = 0; i < 58; i++) begin
      tap_clock(i == 57, 1'b0, tdo);
      status[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    check(status === 64'h8, $sformatf("MBIST status %h captured across a core reset, expected busy alone", status));
    poll_status_then_enable();
    mbist_status(status);
    check(status === 64'h0, $sformatf("MBIST status %h after a core reset that aborted it", status));
    push_stripe(4, 16'h0000, 12);
    wait_quiet(2000);
    mbist_run_clean();

    // An access to a core register under way when the reset comes ends, with either response
    fork
      ahb_transfer(1'b0, ADDR_CODE, '0, 3'd2, value, error, aborted);
      begin
        fabric_cycles(1);
        #0.4;
        core_reset_pulse(16.0);
      end
    join
    check(!aborted, "core access during core reset did not end");
    ahb_idle();
    poll_status_then_enable();
    push_stripe(5, 16'h0000, 12);
    wait_quiet(2000);
    expect_counters();
  endtask

  // STATUS resets to 1 with the fabric domain, and core registers answer ERROR until it reads 0 again.
  // The first access after the reset ends reads STATUS, and the core register is read in the first cycle
  // after STATUS reads 0.
  task automatic first_access_after_fabric_reset(input logic [11:0] address, output logic [31:0] value);
    logic [31:0] status;
    bit error;
    bit aborted;
    int tries;
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    tries = 0;
    status = 32'h1;
    while (status[0] !== 1'b0) begin
      ahb_transfer(1'b0, ADDR_STATUS, '0, 3'd2, status, error, aborted, 1'b1);
      check(!error && !aborted, "STATUS read after a fabric reset was not served");
      if (++tries > 20) begin
        fail("STATUS.core_in_reset stays 1 after a fabric reset");
        return;
      end
    end
    ahb_read(address, value, 1'b0, 1'b1);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] old_coef;
    logic [31:0] coef_a;
    logic [31:0] coef_b;
    bit error;
    bit aborted;
    int length;
    longint read_start;
    startup();
    enable_ingress();
    ahb_write(ADDR_CODE, 32'h0000_0308);

    // Length of a core access in fabric cycles
    @(negedge fabric_clk);
    read_start = fabric_cycle;
    ahb_read(ADDR_CODE, value);
    length = int'(fabric_cycle - read_start) + 1;
    $display("a core register read takes %0d fabric cycles", length);
    ahb_idle();

    // Reset in each cycle of a read and of a write, with core traffic running
    egress_mode = 2;
    egress_high_percent = 80;
    generator_stop = 1'b0;
    fork
      run_generator(1000, 6, LINES, LINES, 0, 0);
    join_none
    for (int write = 0; write < 2; write++)
      for (int cycle = 0; cycle <= length + 1; cycle++) begin
        @(negedge fabric_clk);
        fork
          ahb_transfer(write[0], write ? ADDR_CONTROL : ADDR_CODE, 32'h1, 3'd2, value, error, aborted, 1'b1);
          begin
            fabric_cycles(cycle);
            #0.5;
            fabric_reset_pulse(16.0);
          end
        join
        first_access_after_fabric_reset(ADDR_CODE, value);
        check(value[10:0] === 11'h308, $sformatf("CODE reads %h right after a fabric reset", value));
        ahb_read(ADDR_CONTROL, value);
        check(value[0] === 1'b1, "CONTROL.enable lost across a fabric reset");
        ahb_idle(3);
      end
    generator_stop = 1'b1;
    wait (!generator_running);
    egress_mode = 0;
    wait_quiet(3000);
    expect_counters();
    ahb_write(ADDR_CODE, CODE_RESET);

    // A write cut by the reset lands once at most, and never after a later write
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      old_coef = model.coef[11];
      coef_a = $urandom;
      coef_b = $urandom;
      @(negedge fabric_clk);
      fork
        ahb_transfer(1'b1, ADDR_COEF + 12'h2C, coef_a, 3'd2, value, error, aborted, 1'b1);
        begin
          fabric_cycles(cycle);
          #0.5;
          fabric_reset_pulse(16.0);
        end
      join
      first_access_after_fabric_reset(ADDR_COEF + 12'h2C, value);
      check(value === old_coef || value === coef_a, $sformatf("COEF[11] reads %h, neither the old %h nor the written %h", value, old_coef, coef_a));
      ahb_write(ADDR_COEF + 12'h2C, coef_b);
      expect_register(ADDR_COEF + 12'h2C, coef_b);
      core_cycles(60);
      expect_register(ADDR_COEF + 12'h2C, coef_b);
    end
    run_generator(3, 3, LINES, LINES, 0, 0);
    wait_quiet(2000);
    expect_counters();
  endtask

  task automatic test_resets_together();
    logic [63:0] status;
    bit busy_seen;
    // From power-up, every reset at its minimum length
    startup(16.2, 16.2, 20.2);
    expect_reset_registers();
    expect_idcode();
    enable_ingress();
    run_generator(6, 4, LINES, LINES, 0, 0);
    wait_quiet(2000);
    expect_counters();

    // Together again in mid-traffic
    egress_mode = 2;
    generator_stop = 1'b0;
    fork
      run_generator(1000, 6, LINES, LINES, 1, 20);
    join_none
    core_cycles($urandom_range(600, 200));
    #(0.05 + $urandom_range(900) / 1000.0);
    generator_stop = 1'b1;
    fork
      core_reset_pulse(16.0);
      fabric_reset_pulse(16.0);
      begin
        jtag_trst_n = 1'b0;
        #20.0;
        jtag_trst_n = 1'b1;
      end
    join
    egress_mode = 0;
    wait (!generator_running);
    @(negedge fabric_clk);
    wait_core_out_of_reset();
    expect_reset_registers();
    expect_idcode();
    mbist_status(status);
    check(status === 64'h0, $sformatf("MBIST status %h after the resets", status));
    enable_ingress();
    run_generator(6, 4, LINES, LINES, 0, 0);
    wait_quiet(2000);
    expect_counters();

    // TAP reset alone while MBIST runs
    mbist_start();
    #(200.0);
    jtag_trst_n = 1'b0;
    #20.0;
    jtag_trst_n = 1'b1;
    expect_idcode();
    mbist_wait(status, busy_seen);
    expect_mbist(status, 1'b1, 1'b0, -1);
    push_stripe(7, 16'h0000, 12);
    wait_quiet(2000);
    expect_counters();
  endtask

  task automatic test_mbist();
    logic [63:0] value;
    logic [63:0] pattern;
    logic [63:0] status;
    bit busy_seen;
    longint taken_before;
    startup();

    // IDCODE selected after reset, by TRST and by TMS
    expect_idcode();
    tap_reset();
    expect_idcode();
    tap_ir(IR_IDCODE);
    expect_idcode();

    // BYPASS, and an unlisted code that selects it
    for (int code = 0; code < 2; code++) begin
      tap_ir(code == 0 ? IR_BYPASS : 4'h5);
      pattern = {$urandom, $urandom};
      tap_dr(pattern, 40, value);
      check(value[0] === 1'b0, "BYPASS did not capture 0");
      check(value[39:1] === pattern[38:0], $sformatf("BYPASS shifted %h for %h", value[39:0], pattern[39:0]));
    end

    // From idle
    enable_ingress();
    mbist_start();
    mbist_wait(status, busy_seen);
    check(busy_seen, "MBIST_CTRL never captured 1 while MBIST ran");
    expect_mbist(status, 1'b1, 1'b0, -1);

    // During traffic: stripes of one single-beat shard never stay OPEN
    ahb_write(ADDR_CODE, 32'h0000_0401);
    egress_mode = 2;
    egress_high_percent = 50;
    generator_stop = 1'b0;
    fork
      run_generator(1000, 8, 1, 1, 0, 0);
    join_none
    core_cycles(300);
    mbist_start();
    // A second request while it runs is ignored
    mbist_start();
    mbist_wait(status, busy_seen);
    expect_mbist(status, 1'b1, 1'b0, -1);
    taken_before = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    core_cycles(200);
    check(accepted[0] + accepted[1] + accepted[2] + accepted[3] > taken_before, "ingress did not reopen after MBIST");
    generator_stop = 1'b1;
    wait (!generator_running);
    egress_mode = 0;
    wait_quiet(3000);
    ahb_write(ADDR_CODE, CODE_RESET);
    expect_counters();

    // Refused with a stripe OPEN; ingress reopens and the stripe completes
    push_shard(0, 3, 0, 0, LINES, 0, 0);
    wait_ports_empty(200);
    core_cycles(10);
    mbist_start();
    mbist_wait(status, busy_seen);
    expect_mbist(status, 1'b0, 1'b1, -1);
    push_stripe(3, 16'h0001, 12);
    wait_quiet(2000);

    // A new start clears the refusal
    mbist_run_clean();
    push_stripe(4, 16'h0000, 12);
    wait_quiet(2000);
    expect_counters();
  endtask

  task automatic test_mbist_defect();
    logic [63:0] status;
    bit busy_seen;
    int macro;
    if (!$value$plusargs("sram_defect=%d", macro)) macro = 29;
    startup();
    expect_idcode();
    mbist_start();
    mbist_wait(status, busy_seen);
    expect_mbist(status, 1'b0, 1'b0, macro);
    $display("MBIST status %h: first_fail %0d", status, status[9:4]);
  endtask

  // Round-robin among four ports gives each a lane word every fourth cycle
  localparam int SHARED_WAIT_MOST = 8;

  // Ports hold partitions 0 to 3 every cycle while a COMPLETE stripe waits to drain
  task automatic test_starve();
    int port_ids [PORTS][$];
    int used [STRIPES];
    int first_offset;
    int id;
    int released_before;
    longint complete_cycle;
    longint drained;
    longint drained_most;
    longint hog_end;
    real rate;
    real rate_least;
    int bound;
    startup();
    enable_ingress();
    core_cycles(4);

    // Each of 16 reads waits at most 1 cadence cycle, 8 guard cycles and the cycle it wins,
    // plus the path from the last read to the egress buffer.
    bound = 16 * 10 + 24;
    drained_most = 0;
    rate_least = 64.0;

    // Stripes 0, 1 and 2 place their first line in partitions 0, 4 and 2, so between them
    // the guard forces a read at every offset that can fall in a hogged partition.
    for (int target = 0; target < 3; target++) begin
      // Filler stripes whose lines all sit in the port's own partition
      foreach (used[i]) used[i] = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_ids[p].delete();
        for (int s = 3; s < STRIPES && port_ids[p].size() < 7; s++)
          if (!used[s] && ((p - 4 * s) % 6 + 6) % 6 <= 3) begin
            used[s] = 1;
            port_ids[p].push_back(s);
          end
      end

      // Twelve single-beat shards, then the fillers right behind them
      released_before = model.release_of[target];
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < 3; j++) push_shard(p, target, p + 4 * j, 0, 1, 0, 0);
      for (int p = 0; p < PORTS; p++)
        foreach (port_ids[p][n]) begin
          id = port_ids[p][n];
          first_offset = ((p - 4 * id) % 6 + 6) % 6;
          for (int s = 0; s < SHARDS; s++)
            for (int b = 0; b < 3; b++)
              push_beat(p, make_beat(id, s, first_offset + 6 * b, b == 2, 0));
        end

      while (model.stripe[target].state != CLOSED) core_cycles(1);
      complete_cycle = core_cycle;
      while (model.release_of[target] == released_before && core_cycle < complete_cycle + 2000) core_cycles(1);
      drained = core_cycle - complete_cycle;
      wait_ports_empty(3000);
      hog_end = core_cycle;
      rate = rate_between(complete_cycle, hog_end, 1'b0);
      if (drained > drained_most) drained_most = drained;
      if (rate < rate_least) rate_least = rate;
      $display("starve: stripe %0d drained in %0d cycles, ingress %0.3f bytes per cycle", target, drained, rate);
      check(model.release_of[target] > released_before && drained <= bound,
            $sformatf("stripe %0d took %0d cycles to drain, bound %0d", target, drained, bound));
      check(release_cycle[target] < hog_end,
            $sformatf("the ports stopped before stripe %0d drained, so the guard was not exercised", target));
      wait_quiet(8000);
    end
    $display("FIGURE starve_drain_cycles %0d", drained_most);
    $display("FIGURE starve_ingress_bytes_per_cycle %0.3f", rate_least);
    expect_counters();

    // Four ports on one partition take turns
    for (int d = 0; d < 6; d++) begin
      for (int p = 0; p < PORTS; p++) refused_most[p] = 0;
      for (int n = 0; n < 3; n++) begin
        id = 40 + n;
        first_offset = ((d - 16 * id) % 6 + 6) % 6;
        for (int s = 0; s < SHARDS; s++)
          for (int offset = first_offset; offset < LINES; offset += 6)
            push_beat(s % PORTS, make_beat(id, s, offset, offset + 6 >= LINES, 0));
      end
      wait_ports_empty(1000);
      for (int p = 0; p < PORTS; p++)
        check(refused_most[p] <= SHARED_WAIT_MOST, $sformatf("port %0d waited %0d cycles for partition %0d, bound %0d",
                                                             p, refused_most[p], d, SHARED_WAIT_MOST));
      $display("partition %0d shared by four ports: longest wait %0d %0d %0d %0d", d, refused_most[0], refused_most[1],
               refused_most[2], refused_most[3]);
      wait_quiet(2000);
    end
    expect_counters();
  endtask

  // Every beat opens a stripe, on all four ports at once
  task automatic test_opens();
    int id;
    startup();
    enable_ingress();
    ahb_write(ADDR_CODE, 32'h0000_0201);
    core_cycles(4);

    // Single-beat stripes, as fast as IDs come back
    run_generator(120, 8, 1, 1, 0, 0);
    wait_quiet(6000);
    expect_counters();

    // One stripe opened by two ports in the same cycle enters the queue once
    ahb_write(ADDR_CODE, 32'h0000_0202);
    core_cycles(4);
    for (int n = 0; n < 8; n++)
      for (int p = 0; p < PORTS; p++) begin
        id = 2 * n + p / 2;
        push_beat(p, make_beat(id, p % 2, 15 - n, 1'b1, (n == 0) ? 0 : 40));
      end
    wait_quiet(3000);

    // Every ID used again right after its release, alone, so that no other release can mask a stuck state
    ahb_write(ADDR_CODE, 32'h0000_0101);
    for (int i = 0; i < STRIPES; i++) begin
      beat_t once;
      beat_t again;
      once = make_beat(i, 0, i % LINES, 1'b1, 0);
      if (i > 0) begin
        once.wait_id = i - 1;
        once.wait_count = model.release_of[i - 1] + 2;
      end
      push_beat(0, once);
      again = make_beat(i, 0, (i + 5) % LINES, 1'b1, 0);
      again.wait_id = i;
      again.wait_count = model.release_of[i] + 1;
      push_beat(0, again);
    end
    wait_quiet(8000);
    expect_counters();

    // Each shard completes each stripe once, sent after the other eleven are done
    ahb_write(ADDR_CODE, 32'h0000_010C);
    for (int round = 0; round < SHARDS; round++) begin
      for (int i = 0; i < STRIPES; i++)
        for (int shard = 0; shard < SHARDS; shard++)
          if (shard != (i + round) % SHARDS) push_shard(shard % PORTS, i, shard, (i + shard) % LINES, 1, 0, 0);
      wait_ports_empty(2000);
      core_cycles(20);
      expect_register(ADDR_TRACKER, 32'h0001_0030, 32'h0001_003F);
      for (int i = 0; i < STRIPES; i++) push_shard(i % PORTS, i, (i + round) % SHARDS, (i + round) % LINES, 1, 0, 0);
      wait_quiet(6000);
    end
    ahb_write(ADDR_CODE, CODE_RESET);
    expect_counters();
  endtask

  // HOG TRAFFIC FOR ONE PARTITION
  int hog_next = 24;

  function automatic int first_offset_in(int id, int partition);
    return ((partition - 4 * id) % 6 + 6) % 6;
  endfunction

  // Fresh stripes of two single-beat shards at the stripe's first offset in one partition, shard 0 on one
  // port and shard 1 on another, so that either port's share can end at any beat (the code must have k = 2)
  function automatic void push_split_hog(int port_a, int port_b, int partition, int stripes, longint start);
    int id;
    beat_t beat;
    for (int i = 0; i < stripes; i++) begin
      id = hog_next;
      hog_next = (hog_next == STRIPES - 1) ? 24 : hog_next + 1;
      for (int shard = 0; shard < 2; shard++) begin
        beat = make_beat(id, shard, first_offset_in(id, partition), 1'b1, 0);
        if (i == 0) beat.not_before = start;
        push_beat(shard ? port_b : port_a, beat);
      end
    end
  endfunction

  // RELEASE TIMING
  task automatic wait_release(int id, int count, int limit, string what);
    int waited;
    waited = 0;
    while (model.release_of[id] <= count && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    check(model.release_of[id] > count, $sformatf("stripe %0d not released within %0d cycles %s", id, limit, what));
  endtask

  // Port 0's four beats of the first use, its share up to the beat behind the copy, and the next use's first
  // beats on ports 2 and 3
  function automatic bit case_taken(int place, int late_stripes);
    return accept_log[0].size() > 5 + place && accept_log[2].size() > late_stripes && accept_log[3].size() > late_stripes;
  endfunction

  // Edges are named from T, the edge at which a release pulse rises. The bench sees the pulse in the cycle
  // after T, and hands a beat to the model in the cycle before the edge that takes it.
  function automatic string edge_name(longint taken, longint pulse);
    longint from_pulse;
    from_pulse = taken + 1 - pulse;
    if (from_pulse == 0) return "T";
    if (from_pulse < 0) return $sformatf("T-%0d", -from_pulse);
    return $sformatf("T+%0d", from_pulse);
  endfunction

  function automatic string edges_text(longint taken [$], longint pulse);
    string text;
    text = "";
    foreach (taken[i]) text = {text, " ", edge_name(taken[i], pulse)};
    return text;
  endfunction

  // A resent first beat of stripe 4 (shard 0, offset 8, with tlast) is taken on port 0 at the edge at which
  // the release pulse of the stripe's first use rises, or one to three edges before it. All four ports keep
  // partition 0 busy, so the copy waits in port 0's buffer behind beats for that partition and is judged
  // as late as the buffer allows. Ports 2 and 3 offer the next use of the stripe in the cycle in which they
  // see the pulse. The copy belongs to the released use whenever it is judged, so it is dropped under
  // STRIPE_CLOSED, and the next use is opened by its own first beat and drains its own parity.
  //
  // A first trial without the copy finds the pulse and the cycles in which port 0 takes beats. The busy
  // traffic starts once the first use has read its lines in partition 0, so it never moves the pulse, and
  // each case shifts it by a few cycles so that the copy takes the place of a beat in the cycle it needs.
  localparam int COPY_STRIPE = 4;
  localparam int COPY_PARTITION = 0;
  localparam int COPY_BUSY_START = 16;           // cycles after the first use's first beat
  localparam int COPY_BUSY_STRIPES = 10;
  localparam int COPY_SHIFT_MOST = 4;

  task automatic test_release_copy();
    longint port0_taken [$];                    // in the first trial, from the reference cycle
    longint late_taken [$];
    longint reference;
    longint pulse;
    longint pulse_offset;
    longint plan;
    longint copy_taken;
    longint behind_taken;
    int count;
    int shift;
    int place;
    int late_stripes;                           // stripes on ports 2 and 3 ahead of the next use
    int offsets [3];
    beat_t beat;
    foreach (offsets[i]) offsets[i] = first_offset_in(COPY_STRIPE, COPY_PARTITION) + 6 * i;
    pulse_offset = 0;
    startup();
    enable_ingress();
    ahb_write(ADDR_CODE, 32'h0000_0102);
    core_cycles(4);

    // ahead: edges between the copy's acceptance and the pulse's, or -1 for the first trial
    for (int ahead = -1; ahead <= 3; ahead++) begin
      count = model.release_of[COPY_STRIPE];
      reference = core_cycle + 10;
      shift = 0;
      place = -1;
      late_stripes = COPY_BUSY_STRIPES;

      // Shift and place of the copy
      if (ahead >= 0) begin
        plan = pulse_offset - 1 - ahead;
        foreach (port0_taken[i])
          if (plan - port0_taken[i] >= 0 && plan - port0_taken[i] <= COPY_SHIFT_MOST) begin
            place = i;
            shift = plan - port0_taken[i];
          end
        if (place < 0) begin
          fail($sformatf("bench: port 0 takes no beat within %0d cycles before the copy's cycle", COPY_SHIFT_MOST));
          continue;
        end
        // Ports 2 and 3 take their last other beats just before the pulse and still hold some of them
        late_stripes = 0;
        foreach (late_taken[i]) if (late_taken[i] + shift < pulse_offset) late_stripes = i + 1;
      end

      // First use on port 0: shard 0 in three lines of the busy partition, shard 1 in one
      foreach (offsets[i]) begin
        beat = make_beat(COPY_STRIPE, 0, offsets[i], i == 2, 0);
        if (i == 0) beat.not_before = reference;
        push_beat(0, beat);
      end
      push_beat(0, make_beat(COPY_STRIPE, 1, offsets[0], 1'b1, 0));

      // Busy partition, with the copy in port 0's share
      if (place < 0) begin
        push_split_hog(0, 1, COPY_PARTITION, COPY_BUSY_STRIPES, reference + COPY_BUSY_START);
      end else begin
        push_split_hog(0, 1, COPY_PARTITION, place, reference + COPY_BUSY_START + shift);
        beat = make_beat(COPY_STRIPE, 0, offsets[1], 1'b1, 0);
        if (place == 0) beat.not_before = reference + COPY_BUSY_START + shift;
        push_beat(0, beat);
        push_split_hog(0, 1, COPY_PARTITION, COPY_BUSY_STRIPES - place, 0);
      end
      push_split_hog(2, 3, COPY_PARTITION, late_stripes, reference + COPY_BUSY_START + shift);

      // Next use, offered from the pulse on
      for (int offset = 0; offset < LINES; offset++)
        for (int shard = 0; shard < 2; shard++) begin
          beat = make_beat(COPY_STRIPE, shard, offset, offset == LINES - 1, 0);
          if (offset == 0) begin
            beat.wait_id = COPY_STRIPE;
            beat.wait_count = count + 1;
          end
          push_beat(2 + shard, beat);
        end

      foreach (accept_log[p]) accept_log[p].delete();
      log_accepts = 1'b1;
      wait_release(COPY_STRIPE, count, 1000, "for its first use");
      pulse = release_cycle[COPY_STRIPE];

      // The case as built, before the next use drains
      if (ahead >= 0) begin
        for (int waited = 0; waited < 100 && !case_taken(place, late_stripes); waited++) core_cycles(1);
        if (!case_taken(place, late_stripes)) begin
          fail("bench: the copy, the beat behind it or the next use's first beats were never taken");
        end else begin
          copy_taken = accept_log[0][4 + place];
          behind_taken = accept_log[0][5 + place];
          $display("release copy: copy taken at %s, the beat behind it at %s, the next use's first beats at %s and %s",
                   edge_name(copy_taken, pulse), edge_name(behind_taken, pulse), edge_name(accept_log[2][late_stripes], pulse),
                   edge_name(accept_log[3][late_stripes], pulse));
          check(pulse == reference + pulse_offset,
                $sformatf("bench: the release pulse moved by %0d cycles from the first trial's", pulse - reference - pulse_offset));
          check(copy_taken == pulse - 1 - ahead, $sformatf("bench: the copy was taken at %s, planned %s", edge_name(copy_taken, pulse),
                                                           edge_name(pulse - 1 - ahead, pulse)));
          check(behind_taken >= pulse, "bench: port 0 took the beat behind the copy by the pulse's edge, so the copy did not wait");
          check(late_stripes == 0 || (accept_log[2][late_stripes - 1] < pulse && accept_log[3][late_stripes - 1] < pulse),
                "bench: ports 2 and 3 took other beats after the pulse, so the next use was not offered at once");
        end
      end

      wait_release(COPY_STRIPE, count + 1, 3000, "for its next use");
      log_accepts = 1'b0;
      wait_quiet(3000);

      if (ahead < 0) begin
        pulse_offset = pulse - reference;
        port0_taken.delete();
        for (int i = 4; i < accept_log[0].size(); i++) port0_taken.push_back(accept_log[0][i] - reference);
        late_taken.delete();
        for (int i = 0; i < accept_log[2].size() && i < accept_log[3].size(); i++)
          late_taken.push_back((accept_log[2][i] > accept_log[3][i] ? accept_log[2][i] : accept_log[3][i]) - reference);
        $display("release copy: the pulse rises at edge T, %0d cycles after the first use's first beat", pulse_offset);
        $display("release copy: port 0 takes beats at%s", edges_text(port0_taken, pulse_offset));
        expect_drops(6'b000000, 0);
        continue;
      end

      expect_drops(6'b000010, 1);
      expect_counters();
    end
    ahb_write(ADDR_CODE, CODE_RESET);
  endtask

  // MAIN
  int step = 0;
  string next_test = "";

  task automatic conclude();
    check(model.quiet() || test_name == "mbist_defect", "the run ended with work in flight");
    $display("%s: %0d beats accepted, %0d written, %0d egress beats, %0d stripes released, %0d dropped",
             test_name, model.accepted_beats, model.written_beats, egress_accepted, model.releases, model.drops);
    if (next_test != "") begin
      restart();
      return;
    end
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  endtask

  // A second test in the same run starts from a core reset, with the bench's own state as at time zero.
  // The fabric and TAP stay out of reset, so only tests that need neither reset may come second.
  function automatic void restart();
    core_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      accepted[p] = 0;
      first_accept[p] = 0;
      last_accept[p] = 0;
      shard_start[p] = 0;
      tready_high[p] = 0;
      refused_for[p] = 0;
      refused_most[p] = 0;
      accept_log[p].delete();
    end
    foreach (release_cycle[i]) release_cycle[i] = 0;
    accepted_in_cycle.delete();
    egress_bytes_in_cycle.delete();
    egress_accepted = 0;
    egress_mode = 0;
    egress_high_percent = 70;
    stretch_left = 0;
    stretch_high = 1'b1;
    closed_streak = 0;
    closed_streak_most = 0;
    enable_off_cycle = 0;
    generator_stop = 1'b0;
    generator_last_assign = 0;
    log_accepts = 1'b0;
    $display("test %s follows after a core reset", next_test);
    test_name = next_test;
    next_test = "";
    step = first_step(test_name);
  endfunction

  initial begin
    string problem;
    int seed;
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      ing_tvalid[p] = 1'b0;
      ing_tdata[p] = '0;
      ing_tuser[p] = '0;
      ing_tlast[p] = 1'b0;
      accept_pending[p] = 1'b0;
      gap_armed[p] = 1'b0;
      gap_left[p] = 0;
      accepted[p] = 0;
      first_accept[p] = 0;
      last_accept[p] = 0;
      shard_start[p] = 0;
      tready_high[p] = 0;
      refused_for[p] = 0;
      refused_most[p] = 0;
    end
    foreach (release_cycle[i]) release_cycle[i] = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    problem = build_tables();
    if (problem != "") fail(problem);
    $display("test %s, core clock %0.3f ns", test_name, core_period);
    if (first_step(test_name) == 0 || (next_test != "" && first_step(next_test) == 0)) begin
      fail($sformatf("no test named %s", first_step(test_name) == 0 ? test_name : next_test));
      finish_run();
    end
    step = first_step(test_name);
  end

  function automatic int first_step(string name);
    case (name)
      "workload": return 1;
      "random": return 2;
      "drops": return 3;
      "backpressure": return 4;
      "config": return 5;
      "core_reset": return 6;
      "fabric_reset": return 7;
      "resets_together": return 8;
      "mbist": return 9;
      "mbist_defect": return 10;
      "starve": return 11;
      "release_copy": return 13;
      "opens": return 12;
      default: return 0;
    endcase
  endfunction

  // Each test is a process of its own, which keeps the simulator's generated functions small enough to
  // compile in reasonable time.
  initial begin wait (step == 1); test_workload(); conclude(); end
  initial begin wait (step == 2); test_random(); conclude(); end
  initial begin wait (step == 3); test_drops(); conclude(); end
  initial begin wait (step == 4); test_backpressure(); conclude(); end
  initial begin wait (step == 5); test_config(); conclude(); end
  initial begin wait (step == 6); test_core_reset(); conclude(); end
  initial begin wait (step == 7); test_fabric_reset(); conclude(); end
  initial begin wait (step == 8); test_resets_together(); conclude(); end
  initial begin wait (step == 9); test_mbist(); conclude(); end
  initial begin wait (step == 10); test_mbist_defect(); conclude(); end
  initial begin wait (step == 11); test_starve(); conclude(); end
  initial begin wait (step == 12); test_opens(); conclude(); end
  initial begin wait (step == 13); test_release_copy(); conclude(); end

endmodule
