package ecr_ref_pkg;

  // SIZES
  localparam int STRIPES = 48;
  localparam int PORTS = 4;
  localparam int LINES = 16;
  localparam int SHARDS = 12;
  localparam int PARITIES = 4;

  // Open order may lag acceptance by arbitration stalls and a full skid buffer.
  localparam int OPEN_SLACK = 16;

  // STRIPE STATES
  localparam int IDLE = 0;
  localparam int OPEN = 1;
  localparam int CLOSED = 2;                    // COMPLETE or DRAINING

  // JUDGEMENT OF A BEAT
  localparam int WRITTEN = 0;
  localparam int STRIPE_RANGE = 1;
  localparam int STRIPE_CLOSED = 2;
  localparam int SHARD_RANGE = 3;
  localparam int SHARD_DONE = 4;
  localparam int SHARD_BUSY = 5;
  localparam int TAG_MISMATCH = 6;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_CODE = 12'h00C;
  localparam logic [11:0] ADDR_TRACKER = 12'h010;
  localparam logic [11:0] ADDR_RELEASE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_ERROR_FLAGS = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_COEF = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h0EC7_0100;
  localparam logic [31:0] CODE_RESET = 32'h0000_040C;
  localparam logic [31:0] IDCODE_VALUE = 32'h1EC7_0001;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // Reset coefficients as the register table gives them, checked against gf_pow below.
  localparam logic [31:0] COEF_TABLE [SHARDS] = '{
    32'h01010101, 32'h08040201, 32'h40100401, 32'h3A400801,
    32'hCD1D1001, 32'h26742001, 32'h2DCD4001, 32'h75138001,
    32'h8F4C1D01, 32'h0C2D3A01, 32'h60B47401, 32'h27EAE801
  };

  // GF(2^8) ARITHMETIC, POLYNOMIAL 0x11D
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(logic [7:0] a, int n);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < n; i++) result = gf_mul(result, a);
    return result;
  endfunction

  function automatic logic [31:0] coef_reset(int s);
    logic [31:0] word;
    for (int p = 0; p < PARITIES; p++) word[8*p +: 8] = gf_pow(8'h02, s * p);
    return word;
  endfunction

  // Log and antilog tables, built from gf_mul, keep the per-beat work small.
  int unsigned gf_log [256];
  logic [7:0] gf_exp [512];
  bit tables_built = 0;

  function automatic string build_tables();
    logic [7:0] x;
    string problem;
    x = 8'h01;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x;
      gf_exp[i + 255] = x;
      gf_log[x] = i;
      x = gf_mul(x, 8'h02);
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    tables_built = 1;
    problem = "";
    if (x != 8'h01) problem = "alpha does not have order 255";
    for (int s = 0; s < SHARDS; s++)
      if (coef_reset(s) != COEF_TABLE[s])
        problem = $sformatf("alpha^(s*p) for s=%0d gives %h, the table %h", s, coef_reset(s), COEF_TABLE[s]);
    for (int a = 0; a < 256; a += 7)
      for (int b = 0; b < 256; b += 5)
        if (gf_fast(a[7:0], b[7:0]) != gf_mul(a[7:0], b[7:0]))
          problem = $sformatf("gf tables disagree at %h * %h", a, b);
    return problem;
  endfunction

  function automatic logic [7:0] gf_fast(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [127:0] gf_scale(logic [127:0] data, logic [7:0] c);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) result[8*i +: 8] = gf_fast(data[8*i +: 8], c);
    return result;
  endfunction

  // EGRESS FORMAT
  function automatic int beats_per_line(int m);
    return (m + 1) / 2;
  endfunction

  function automatic logic [31:0] expected_keep(int m, int pair);
    if (pair == 0) return (m == 1) ? 32'h0000FFFF : 32'hFFFFFFFF;
    return (m == 3) ? 32'h0000FFFF : 32'hFFFFFFFF;
  endfunction

  function automatic logic [255:0] keep_mask(logic [31:0] keep);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  // ONE USE OF A STRIPE ID
  class ecr_stripe;
    int id;
    int k;
    int m;
    int state;
    bit [15:0] done;
    logic [127:0] parity [LINES][PARITIES];
    longint open_cycle;
    int serial;
    bit released;
    bit egress_started;
    bit [15:0] lines_seen;
    int beats_seen;
    int last_offset;
    int last_pair;
    int beats_written;

    function new(int id, int serial);
      this.id = id;
      this.serial = serial;
      k = 12;
      m = 4;
      state = IDLE;
      done = '0;
      open_cycle = 0;
      released = 0;
      egress_started = 0;
      lines_seen = '0;
      beats_seen = 0;
      last_offset = -1;
      last_pair = -1;
      beats_written = 0;
      foreach (parity[line, p]) parity[line][p] = '0;
    endfunction

    function logic [255:0] beat_data(int offset, int pair);
      return {parity[offset][2 * pair + 1], parity[offset][2 * pair]};
    endfunction
  endclass

  // UNIT MODEL: TRACKER, DROP RULES, PARITY, RELEASE AND EGRESS ORDER
  class ecr_model;
    int k;
    int m;
    logic [31:0] coef [SHARDS];
    ecr_stripe stripe [STRIPES];
    int serial;

    bit carrying [PORTS];
    int carry_stripe [PORTS];
    int carry_shard [PORTS];
    int carry_rule [PORTS];

    bit [5:0] flags;
    int drops;
    int releases;
    int release_of [STRIPES];
    int accepted_beats;
    int written_beats;

    // Drained uses in release order, and the egress side's view of them
    ecr_stripe released_waiting [$];
    ecr_stripe egress_current;
    int release_order [$];
    int egress_order [$];
    int egress_beats;
    int egress_stripes;

    function new();
      serial = 0;
      reset();
    endfunction

    function void reset();
      k = 12;
      m = 4;
      for (int s = 0; s < SHARDS; s++) coef[s] = COEF_TABLE[s];
      for (int i = 0; i < STRIPES; i++) begin
        stripe[i] = new(i, serial++);
        release_of[i] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        carrying[p] = 0;
        carry_stripe[p] = 0;
        carry_shard[p] = 0;
        carry_rule[p] = WRITTEN;
      end
      flags = '0;
      drops = 0;
      releases = 0;
      accepted_beats = 0;
      written_beats = 0;
      released_waiting.delete();
      egress_current = null;
      release_order.delete();
      egress_order.delete();
      egress_beats = 0;
      egress_stripes = 0;
    endfunction

    function int stripes_busy();
      int count;
      count = 0;
      for (int i = 0; i < STRIPES; i++) if (stripe[i].state != IDLE) count++;
      return count;
    endfunction

    // Every use drained and every beat of it seen at egress
    function bit quiet();
      return stripes_busy() == 0 && released_waiting.size() == 0 && egress_current == null;
    endfunction

    function int judge(int port, int id, int shard);
      if (id >= STRIPES) return STRIPE_RANGE;
      if (stripe[id].state == CLOSED) return STRIPE_CLOSED;
      if (shard >= k) return SHARD_RANGE;
      if (stripe[id].done[shard]) return SHARD_DONE;
      for (int q = 0; q < PORTS; q++)
        if (q != port && carrying[q] && carry_rule[q] == WRITTEN && carry_stripe[q] == id && carry_shard[q] == shard)
          return SHARD_BUSY;
      return WRITTEN;
    endfunction

    function void count_drop(int rule);
      flags[rule - 1] = 1'b1;
      if (drops < 16'hFFFF) drops++;
    endfunction

    // A beat accepted at the given core cycle; ports of one cycle come in port order. First beats are judged
    // at acceptance, and a release pulse is handed over before the beats taken at the edge that ends it, so a
    // first beat taken up to the edge at which the pulse rises is judged against the released use.
    function int accept(int port, logic [13:0] tuser, bit last, logic [127:0] data, longint cycle);
      int id;
      int shard;
      int offset;
      int rule;
      ecr_stripe use_of;
      id = tuser[13:8];
      shard = tuser[7:4];
      offset = tuser[3:0];
      accepted_beats++;

      if (!carrying[port]) begin
        rule = judge(port, id, shard);
        carrying[port] = 1;
        carry_stripe[port] = id;
        carry_shard[port] = shard;
        carry_rule[port] = rule;
        if (rule == WRITTEN && stripe[id].state == IDLE) begin
          stripe[id].state = OPEN;
          stripe[id].k = k;
          stripe[id].m = m;
          stripe[id].open_cycle = cycle;
        end
      end else if (carry_stripe[port] != id || carry_shard[port] != shard) begin
        count_drop(TAG_MISMATCH);
        if (last) carrying[port] = 0;
        return TAG_MISMATCH;
      end

      rule = carry_rule[port];
      if (last) carrying[port] = 0;
      if (rule != WRITTEN) begin
        count_drop(rule);
        return rule;
      end

      use_of = stripe[id];
      for (int p = 0; p < PARITIES; p++)
        use_of.parity[offset][p] ^= gf_scale(data, coef[shard][8*p +: 8]);
      use_of.beats_written++;
      written_beats++;
      if (last) begin
        use_of.done[shard] = 1'b1;
        if (use_of.done == 16'((1 << use_of.k) - 1)) use_of.state = CLOSED;
      end
      return WRITTEN;
    endfunction

    // A coefficient write found to have landed before a written beat's lookup
    function void recoef(int id, int shard, int offset, logic [127:0] data, logic [31:0] old_coef, logic [31:0] new_coef);
      for (int p = 0; p < PARITIES; p++)
        stripe[id].parity[offset][p] ^= gf_scale(data, old_coef[8*p +: 8]) ^ gf_scale(data, new_coef[8*p +: 8]);
    endfunction

    function string check_order(int n);
      int a;
      int b;
      a = (n < release_order.size()) ? release_order[n] : -1;
      b = (n < egress_order.size()) ? egress_order[n] : -1;
      if (a >= 0 && b >= 0 && a != b)
        return $sformatf("stripe %0d is the release number %0d but stripe %0d is the egress number %0d", a, n, b, n);
      return "";
    endfunction

    function string release_stripe(int id, longint cycle);
      ecr_stripe use_of;
      string problem;
      if (id >= STRIPES) return $sformatf("release of stripe %0d, which does not exist", id);
      use_of = stripe[id];
      if (use_of.state != CLOSED)
        return $sformatf("release of stripe %0d, which is %s", id, use_of.state == IDLE ? "IDLE" : "OPEN (not all shards done)");
      for (int i = 0; i < STRIPES; i++)
        if (i != id && stripe[i].state != IDLE && stripe[i].open_cycle + OPEN_SLACK < use_of.open_cycle)
          return $sformatf("stripe %0d released ahead of stripe %0d, which opened earlier (cycle %0d against %0d)",
                           id, i, stripe[i].open_cycle, use_of.open_cycle);
      use_of.released = 1;
      use_of.state = IDLE;
      if (!use_of.egress_started) released_waiting.push_back(use_of);
      stripe[id] = new(id, serial++);
      release_order.push_back(id);
      releases++;
      release_of[id]++;
      return check_order(release_order.size() - 1);
    endfunction

    // One beat taken at egress
    function string egress(logic [255:0] tdata, logic [31:0] tkeep, logic [10:0] tuser, bit tlast);
      int id;
      int offset;
      int pair;
      int total;
      ecr_stripe use_of;
      logic [255:0] want;
      logic [255:0] mask;
      string problem;
      id = tuser[10:5];
      offset = tuser[4:1];
      pair = tuser[0];
      egress_beats++;

      if (egress_current == null) begin
        if (released_waiting.size() > 0) begin
          use_of = released_waiting.pop_front();
          if (use_of.id != id)
            return $sformatf("egress starts stripe %0d but stripe %0d was released first", id, use_of.id);
        end else begin
          if (id >= STRIPES) return $sformatf("egress beat names stripe %0d", id);
          use_of = stripe[id];
          if (use_of.state != CLOSED)
            return $sformatf("egress starts stripe %0d, which is %s", id, use_of.state == IDLE ? "IDLE" : "OPEN");
        end
        use_of.egress_started = 1;
        egress_current = use_of;
        egress_order.push_back(id);
        problem = check_order(egress_order.size() - 1);
        if (problem != "") return problem;
      end
      use_of = egress_current;

      if (id != use_of.id)
        return $sformatf("egress beat of stripe %0d inside stripe %0d", id, use_of.id);
      if (pair >= beats_per_line(use_of.m))
        return $sformatf("stripe %0d line %0d: pair %0d with m = %0d", id, offset, pair, use_of.m);
      if (use_of.last_pair >= 0 && use_of.last_pair + 1 < beats_per_line(use_of.m)) begin
        if (offset != use_of.last_offset || pair != use_of.last_pair + 1)
          return $sformatf("stripe %0d: line %0d pair %0d follows line %0d pair %0d", id, offset, pair,
                           use_of.last_offset, use_of.last_pair);
      end else begin
        if (pair != 0) return $sformatf("stripe %0d line %0d starts with pair %0d", id, offset, pair);
        if (use_of.lines_seen[offset]) return $sformatf("stripe %0d line %0d leaves twice", id, offset);
        use_of.lines_seen[offset] = 1'b1;
      end
      use_of.last_offset = offset;
      use_of.last_pair = pair;
      use_of.beats_seen++;

      if (tkeep != expected_keep(use_of.m, pair))
        return $sformatf("stripe %0d line %0d pair %0d: tkeep %h, expected %h", id, offset, pair, tkeep,
                         expected_keep(use_of.m, pair));
      want = use_of.beat_data(offset, pair);
      mask = keep_mask(tkeep);
      if ((tdata & mask) != (want & mask))
        return $sformatf("stripe %0d line %0d pair %0d: tdata %h, expected %h", id, offset, pair, tdata & mask, want & mask);

      total = LINES * beats_per_line(use_of.m);
      if (tlast != (use_of.beats_seen == total))
        return $sformatf("stripe %0d line %0d pair %0d: tlast %0d on beat %0d of %0d", id, offset, pair, tlast,
                         use_of.beats_seen, total);
      if (tlast) begin
        egress_current = null;
        egress_stripes++;
      end
      return "";
    endfunction
  endclass

endpackage
