module ecr_partition_tb;

  import ecr_partition_ref_pkg::*;

  localparam int LINES = 128;
  localparam int RESET_CYCLES = 16;     // core reset minimum at 1 GHz
  localparam int MBIST_MIN_CYCLES = 640;     // five read elements of 128 words on one read port
  localparam int MBIST_MAX_CYCLES = 4096;
  localparam int MAX_ERRORS = 10;

  // CLOCK
  real period_ns = 1.0;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // PARTITION PORTS
  logic         ctl_in_reset = 1'b1;
  logic         ctl_in_mbist = 1'b0;
  logic         ctl_out_reset;
  logic         ctl_out_mbist;
  logic [2:0]   lane_in_valid = '0;
  logic [2:0]   lane_in_read = '0;
  logic [20:0]  lane_in_addr = '0;
  logic [383:0] lane_in_data = '0;
  logic [95:0]  lane_in_coef = '0;
  logic [1:0]   lane_out_valid;
  logic [1:0]   lane_out_read;
  logic [13:0]  lane_out_addr;
  logic [255:0] lane_out_data;
  logic [63:0]  lane_out_coef;
  logic         drain_in_valid = 1'b0;
  logic         drain_in_pair = 1'b0;
  logic [15:0]  drain_in_tag = '0;
  logic [255:0] drain_in_data = '0;
  logic         drain_out_valid;
  logic         drain_out_pair;
  logic [15:0]  drain_out_tag;
  logic [255:0] drain_out_data;
  logic [1:0]   status_in_done = '0;
  logic [15:0]  status_in_fail = '0;
  logic [2:0]   status_out_done;
  logic [23:0]  status_out_fail;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ecr_partition dut (
    .core_clk        (core_clk),
    .ctl_in_reset    (ctl_in_reset),
    .ctl_in_mbist    (ctl_in_mbist),
    .ctl_out_reset   (ctl_out_reset),
    .ctl_out_mbist   (ctl_out_mbist),
    .lane_in_valid   (lane_in_valid),
    .lane_in_read    (lane_in_read),
    .lane_in_addr    (lane_in_addr),
    .lane_in_data    (lane_in_data),
    .lane_in_coef    (lane_in_coef),
    .lane_out_valid  (lane_out_valid),
    .lane_out_read   (lane_out_read),
    .lane_out_addr   (lane_out_addr),
    .lane_out_data   (lane_out_data),
    .lane_out_coef   (lane_out_coef),
    .drain_in_valid  (drain_in_valid),
    .drain_in_pair   (drain_in_pair),
    .drain_in_tag    (drain_in_tag),
    .drain_in_data   (drain_in_data),
    .drain_out_valid (drain_out_valid),
    .drain_out_pair  (drain_out_pair),
    .drain_out_tag   (drain_out_tag),
    .drain_out_data  (drain_out_data),
    .status_in_done  (status_in_done),
    .status_in_fail  (status_in_fail),
    .status_out_done (status_out_done),
    .status_out_fail (status_out_fail),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RANDOM SOURCE
  // An own generator keeps every run the same in any simulator and from any start state.
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    return {random128(), random128()};
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [31:0] random_coef_nonzero();
    logic [31:0] coef;
    coef = random32();
    for (int p = 0; p < 4; p++)
      if (coef[8*p +: 8] == 8'h00)
        coef[8*p +: 8] = 8'h01 + 8'(p);
    return coef;
  endfunction

  // ERRORS
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endtask

  // REFERENCE LINES
  // A line is the four parities of one address, zero while unwritten.
  logic [511:0] line_model [LINES];

  function automatic void clear_model();
    for (int a = 0; a < LINES; a++)
      line_model[a] = '0;
  endfunction

  // EXPECTED OUTPUTS
  // Filled at each rising edge from the inputs taken there, and judged at the falling edge after it.
  logic         expect_ctl_reset;
  logic         expect_ctl_mbist;
  logic [1:0]   expect_lane_valid;
  logic [1:0]   expect_lane_read;
  logic [13:0]  expect_lane_addr;
  logic [255:0] expect_lane_data;
  logic [63:0]  expect_lane_coef;
  logic [1:0]   expect_status_done;
  logic [15:0]  expect_status_fail;
  logic         pass_valid;
  logic         pass_pair;
  logic [15:0]  pass_tag;
  logic [255:0] pass_data;

  // own drain beats, by the edge that sends them
  bit           own_valid [8];
  logic         own_pair [8];
  logic [15:0]  own_tag [8];
  logic [255:0] own_data [8];

  bit     judging = 1'b0;
  longint quiet_until = 0;          // own outputs are not judged while reset takes effect
  longint mbist_start = -1;
  longint mbist_stop = -1;
  longint done_rise = -1;
  longint last_read = -10;
  logic   last_mbist = 1'b0;
  logic   last_reset = 1'b0;
  logic [7:0] fail_seen;
  longint lane_words = 0;

  // drain outputs at the last judged edge
  bit           drain_seen = 1'b0;
  bit           drain_hold = 1'b0;     // the partition was out of reset before this edge
  logic         last_drain_pair;
  logic [15:0]  last_drain_tag;
  logic [255:0] last_drain_data;

  function automatic bit own_busy(input longint edge_number);
    return own_valid[edge_number % 8];
  endfunction

  // RECORDER
  always @(posedge core_clk) begin
    cycle++;

    expect_ctl_reset = ctl_in_reset;
    expect_ctl_mbist = ctl_in_mbist;
    expect_lane_valid = lane_in_valid[2:1];
    expect_lane_read = lane_in_read[2:1];
    expect_lane_addr = lane_in_addr[20:7];
    expect_lane_data = lane_in_data[383:128];
    expect_lane_coef = lane_in_coef[95:32];
    expect_status_done = status_in_done;
    expect_status_fail = status_in_fail;
    pass_valid = drain_in_valid;
    pass_pair = drain_in_pair;
    pass_tag = drain_in_tag;
    pass_data = drain_in_data;

    if (ctl_in_mbist && !last_mbist) begin
      mbist_start = cycle;
      done_rise = -1;
    end
    if (!ctl_in_mbist && last_mbist)
      mbist_stop = cycle;
    last_mbist = ctl_in_mbist;

    if (ctl_in_reset && !last_reset)
      quiet_until = cycle + 5;
    drain_hold = !last_reset;
    last_reset = ctl_in_reset;

    if (ctl_in_reset) begin
      clear_model();
      for (int i = 0; i < 8; i++)
        own_valid[i] = 1'b0;
      mbist_start = -1;
      done_rise = -1;
    end else if (lane_in_valid[0]) begin
      logic [6:0] address;
      address = lane_in_addr[6:0];
      lane_words++;
      if (lane_in_read[0]) begin
        if (own_busy(cycle + 3) || own_busy(cycle + 4))
          fail("the bench drove a read whose beats meet earlier beats");
        own_valid[(cycle + 3) % 8] = 1'b1;
        own_pair[(cycle + 3) % 8] = 1'b0;
        own_tag[(cycle + 3) % 8] = lane_in_data[15:0];
        own_data[(cycle + 3) % 8] = line_model[address][255:0];
        own_valid[(cycle + 4) % 8] = 1'b1;
        own_pair[(cycle + 4) % 8] = 1'b1;
        own_tag[(cycle + 4) % 8] = lane_in_data[15:0];
        own_data[(cycle + 4) % 8] = line_model[address][511:256];
        line_model[address] = '0;
        last_read = cycle;
      end else begin
        line_model[address] ^= lane_products(lane_in_coef[31:0], lane_in_data[127:0]);
      end
    end
  end

  // CHECKER
  always @(negedge core_clk) begin
    if (judging) begin

      // control chain
      if (ctl_out_reset !== expect_ctl_reset || ctl_out_mbist !== expect_ctl_mbist)
        fail($sformatf("ctl_out reset %b mbist %b, expected %b %b", ctl_out_reset, ctl_out_mbist, expect_ctl_reset, expect_ctl_mbist));

      // lane slots 1 and 2
      if (lane_out_valid !== expect_lane_valid)
        fail($sformatf("lane_out_valid %b, expected %b", lane_out_valid, expect_lane_valid));
      for (int s = 0; s < 2; s++)
        if (expect_lane_valid[s] && (lane_out_read[s] !== expect_lane_read[s] || lane_out_addr[7*s +: 7] !== expect_lane_addr[7*s +: 7]
            || lane_out_data[128*s +: 128] !== expect_lane_data[128*s +: 128] || lane_out_coef[32*s +: 32] !== expect_lane_coef[32*s +: 32]))
          fail($sformatf("lane_out slot %0d: read %b addr %0d coef %h, expected read %b addr %0d coef %h (or data differs)", s,
               lane_out_read[s], lane_out_addr[7*s +: 7], lane_out_coef[32*s +: 32],
               expect_lane_read[s], expect_lane_addr[7*s +: 7], expect_lane_coef[32*s +: 32]));

      // status slots 1 and 2
      if (status_out_done[2:1] !== expect_status_done || status_out_fail[23:8] !== expect_status_fail)
        fail($sformatf("status_out slots 1, 2: done %b fail %h, expected %b %h", status_out_done[2:1], status_out_fail[23:8],
             expect_status_done, expect_status_fail));

      // drain beats
      if (cycle >= quiet_until) begin
        if (own_busy(cycle)) begin
          int i;
          i = int'(cycle % 8);
          if (drain_out_valid !== 1'b1 || drain_out_pair !== own_pair[i] || drain_out_tag !== own_tag[i] || drain_out_data !== own_data[i])
            fail($sformatf("own drain beat: valid %b pair %b tag %h data %h, expected pair %b tag %h data %h",
                 drain_out_valid, drain_out_pair, drain_out_tag, drain_out_data, own_pair[i], own_tag[i], own_data[i]));
        end else if (pass_valid) begin
          if (drain_out_valid !== 1'b1 || drain_out_pair !== pass_pair || drain_out_tag !== pass_tag || drain_out_data !== pass_data)
            fail($sformatf("drain pass-through: valid %b pair %b tag %h, expected pair %b tag %h (or data differs)",
                 drain_out_valid, drain_out_pair, drain_out_tag, pass_pair, pass_tag));
        end else if (drain_out_valid !== 1'b0) begin
          fail($sformatf("drain_out_valid %b with no beat due", drain_out_valid));
        end
      end
      own_valid[cycle % 8] = 1'b0;

      // drain outputs hold while no beat is sent
      if (drain_hold && drain_seen && drain_out_valid === 1'b0
          && (drain_out_pair !== last_drain_pair || drain_out_tag !== last_drain_tag || drain_out_data !== last_drain_data))
        fail($sformatf("drain_out moved with valid low: pair %b tag %h, before pair %b tag %h (or data differs)",
             drain_out_pair, drain_out_tag, last_drain_pair, last_drain_tag));
      last_drain_pair = drain_out_pair;
      last_drain_tag = drain_out_tag;
      last_drain_data = drain_out_data;
      drain_seen = 1'b1;

      // own MBIST status
      if (cycle >= quiet_until) begin
        if (expect_ctl_mbist && mbist_start >= 0) begin
          if (status_out_done[0] === 1'b1 && done_rise < 0) begin
            done_rise = cycle;
            fail_seen = status_out_fail[7:0];
          end else if (done_rise >= 0 && (status_out_done[0] !== 1'b1 || status_out_fail[7:0] !== fail_seen)) begin
            fail($sformatf("status_out slot 0 moved while MBIST is held: done %b fail %h", status_out_done[0], status_out_fail[7:0]));
          end else if (done_rise < 0 && status_out_done[0] !== 1'b0) begin
            fail($sformatf("status_out_done slot 0 is %b while MBIST runs", status_out_done[0]));
          end
        end else if (!expect_ctl_mbist && cycle > mbist_stop + 3 && status_out_done[0] !== 1'b0) begin
          fail($sformatf("status_out_done slot 0 is %b with no MBIST", status_out_done[0]));
        end
      end

    end
  end

  // STIMULUS HELPERS
  bit background_lanes = 1'b0;
  bit background_status = 1'b0;
  int background_drain = 0;         // percent of free cycles with a drain_in beat

  // Sets the inputs for the next edge that no test drives, then waits for that edge to be judged.
  task automatic step();
    @(negedge core_clk);
    lane_in_valid = '0;
    lane_in_read = 3'(random32());
    lane_in_addr = 21'(random32());
    lane_in_data = {random128(), random128(), random128()};
    lane_in_coef = {random32(), random32(), random32()};
    if (background_lanes) begin
      lane_in_valid[1] = chance(85);
      lane_in_valid[2] = chance(85);
    end
    drain_in_valid = 1'b0;
    drain_in_pair = random32() % 2 == 1;
    drain_in_tag = 16'(random32());
    drain_in_data = random256();
    if (background_drain > 0 && !own_busy(cycle + 1))
      drain_in_valid = chance(background_drain);
    if (background_status) begin
      status_in_done = 2'(random32());
      status_in_fail = 16'(random32());
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      step();
  endtask

  task automatic quiet_inputs();
    background_lanes = 1'b0;
    background_status = 1'b0;
    background_drain = 0;
    status_in_done = '0;
    status_in_fail = '0;
  endtask

  // Drives slot 0 for the coming edge and lets that edge pass.
  task automatic write_word(input logic [6:0] address, input logic [127:0] data, input logic [31:0] coef);
    lane_in_valid[0] = 1'b1;
    lane_in_read[0] = 1'b0;
    lane_in_addr[6:0] = address;
    lane_in_data[127:0] = data;
    lane_in_coef[31:0] = coef;
    step();
  endtask

  task automatic read_word(input logic [6:0] address, input logic [15:0] tag);
    if (last_read == cycle)
      fail("the bench drove two reads on consecutive edges");
    lane_in_valid[0] = 1'b1;
    lane_in_read[0] = 1'b1;
    lane_in_addr[6:0] = address;
    lane_in_data[15:0] = tag;
    step();
  endtask

  task automatic random_write(input logic [6:0] address);
    write_word(address, random128(), random32());
  endtask

  task automatic read_line(input logic [6:0] address);
    read_word(address, 16'(random32()));
  endtask

  // Every line is read once, so every line is checked and left unwritten.
  task automatic drain_all();
    for (int a = 0; a < LINES; a++) begin
      read_line(7'(a));
      step();
    end
    idle(6);
  endtask

  task automatic expect_zero_lines();
    for (int a = 0; a < LINES; a++)
      if (line_model[a] != '0)
        fail($sformatf("reference line %0d is not zero", a));
  endtask

  // Holds ctl_in_reset for its minimum with every other input quiet, then lets the first edge without it pass.
  task automatic apply_reset();
    ctl_in_reset = 1'b1;
    ctl_in_mbist = 1'b0;
    lane_in_valid = '0;
    drain_in_valid = 1'b0;
    status_in_done = '0;
    status_in_fail = '0;
    for (int i = 0; i < RESET_CYCLES; i++)
      @(negedge core_clk);
    ctl_in_reset = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic start_up();
    apply_reset();
    judging = 1'b1;
    step();
  endtask

  // MBIST RUN
  task automatic run_mbist(input logic [7:0] expected_fail);
    longint started;
    ctl_in_mbist = 1'b1;
    step();
    started = cycle;
    while (done_rise < 0 && cycle - started < MBIST_MAX_CYCLES)
      step();
    if (done_rise < 0) begin
      fail($sformatf("MBIST not done after %0d cycles", MBIST_MAX_CYCLES));
    end else begin
      $display("MBIST done after %0d cycles, fail %h", done_rise - mbist_start, fail_seen);
      if (done_rise - mbist_start < MBIST_MIN_CYCLES)
        fail($sformatf("MBIST done after %0d cycles, too few for March C-", done_rise - mbist_start));
      if (fail_seen !== expected_fail)
        fail($sformatf("MBIST fail %h, expected %h", fail_seen, expected_fail));
    end
    idle(20);
    ctl_in_mbist = 1'b0;
    idle(6);
  endtask

  // TESTS
  task automatic test_workload();
    int full_rate_cycles;
    full_rate_cycles = 2000;
    background_lanes = 1'b1;
    $display("FIGURE full_rate_start_ns %0.1f", $realtime);
    for (int i = 0; i < full_rate_cycles; i++)
      write_word(7'(random32()), random128(), random_coef_nonzero());
    $display("FIGURE full_rate_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", full_rate_cycles);
    background_lanes = 1'b0;
    drain_all();
  endtask

  task automatic test_forward();
    logic [6:0] first;
    logic [6:0] second;
    background_lanes = 1'b1;
    background_status = 1'b1;

    // back-to-back writes to one line, read in the next cycle
    for (int run = 0; run < 3; run++) begin
      int count;
      count = (run == 0) ? 2 : (run == 1) ? 3 : 16;
      first = 7'(random32());
      for (int i = 0; i < count; i++)
        random_write(first);
      read_line(first);
      idle(3);
    end

    // alternating two lines
    first = 7'd0;
    second = 7'd127;
    for (int i = 0; i < 12; i++)
      random_write(i % 2 == 0 ? first : second);
    read_line(first);
    step();
    read_line(second);
    idle(4);

    // unwritten line reads zero
    read_line(7'd64);
    idle(4);

    // a read clears the line
    first = 7'd17;
    random_write(first);
    step();
    read_line(first);
    step();
    read_line(first);
    idle(4);

    // write right after a read, and one cycle later
    random_write(first);
    random_write(first);
    read_line(first);
    random_write(first);
    read_line(first);
    step();
    random_write(first);
    idle(2);
    read_line(first);
    idle(4);

    // hazards at distances 1 to 3 among three lines
    for (int i = 0; i < 600; i++) begin
      logic [6:0] address;
      address = 7'(40 + random32() % 3);
      if (chance(25) && last_read != cycle)
        read_line(address);
      else if (chance(85))
        random_write(address);
      else
        step();
    end
    idle(4);
    drain_all();
    expect_zero_lines();
  endtask

  task automatic test_drain();
    background_status = 1'b1;
    background_drain = 70;
    background_lanes = 1'b1;

    // beats from the outer neighbour alone
    idle(40);

    // reads every second cycle keep the drain bus full
    for (int i = 0; i < 24; i++)
      random_write(7'(i));
    for (int i = 0; i < 12; i++) begin
      read_word(7'(i), 16'hA500 + 16'(i));
      step();
    end

    // reads with gaps that outer beats fill
    for (int i = 12; i < 24; i++) begin
      read_word(7'(i), 16'(random32()));
      idle(1 + i % 3);
    end
    background_drain = 100;
    for (int i = 24; i < 40; i++) begin
      random_write(7'(i));
      read_word(7'(i), 16'(random32()));
      idle(i % 4);
    end
    idle(10);
    background_drain = 50;
    drain_all();
    expect_zero_lines();
  endtask

  task automatic test_mbist(input bit defect);
    int defect_bank;
    logic [7:0] expected_fail;
    expected_fail = 8'h00;
    if (defect) begin
      if (!$value$plusargs("sram_defect=%d", defect_bank) || defect_bank < 0 || defect_bank > 7)
        fail("mbist_defect needs +sram_defect=N with N from 0 to 7");
      else
        expected_fail = 8'h01 << defect_bank;
    end
    background_status = 1'b1;

    // lines written and drained first, as before every MBIST start
    if (!defect) begin
      for (int i = 0; i < 8; i++)
        random_write(7'(i * 16 + 3));
      drain_all();
    end

    run_mbist(expected_fail);

    // lanes and lines back in service
    if (!defect) begin
      drain_all();
      for (int i = 0; i < 16; i++)
        random_write(7'(i * 8));
      random_write(7'd8);
      read_line(7'd8);
      idle(4);
      drain_all();
      run_mbist(8'h00);
    end
  endtask

  task automatic test_reset();
    logic [6:0] address;
    background_lanes = 1'b1;
    background_status = 1'b1;
    background_drain = 40;

    // reset with writes and a read in flight
    for (int i = 0; i < 200; i++) begin
      if (chance(20) && last_read != cycle)
        read_line(7'(random32()));
      else
        random_write(7'(random32() % 8));
    end
    read_line(7'd3);
    random_write(7'd3);
    random_write(7'd4);
    quiet_inputs();
    apply_reset();
    expect_zero_lines();

    // first word after reset
    address = 7'd3;
    random_write(address);
    read_line(address);
    idle(4);
    background_lanes = 1'b1;
    drain_all();

    // reset while MBIST runs
    ctl_in_mbist = 1'b1;
    idle(300);
    quiet_inputs();
    apply_reset();
    random_write(7'd5);
    step();
    read_line(7'd5);
    idle(4);
    drain_all();
  endtask

  task automatic test_random();
    background_lanes = 1'b1;
    background_status = 1'b1;
    background_drain = 60;
    for (int i = 0; i < 1500; i++) begin
      logic [6:0] address;
      address = chance(50) ? 7'(random32() % 4) : 7'(random32());
      if (chance(25) && last_read != cycle)
        read_line(address);
      else if (chance(70))
        random_write(address);
      else
        step();
    end
    idle(4);
    drain_all();
    expect_zero_lines();
  endtask

  // MAIN
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (self_check_errors() != 0)
      fail("the GF(2^8) reference does not give the reset coefficients");
    clear_model();
    for (int i = 0; i < 8; i++)
      own_valid[i] = 1'b0;

    start_up();
    case (test)
      "workload":     test_workload();
      "forward":      test_forward();
      "drain":        test_drain();
      "mbist":        test_mbist(1'b0);
      "mbist_defect": test_mbist(1'b1);
      "reset":        test_reset();
      "random":       test_random();
      default:        fail({"unknown test ", test});
    endcase
    idle(4);

    $display("%0d lane words in slot 0, %0d cycles", lane_words, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  end

  // WATCHDOG
  initial begin
    real watchdog_period_ns;
    watchdog_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", watchdog_period_ns));
    #(watchdog_period_ns * 60000.0);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
