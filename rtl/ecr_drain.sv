// Drain scheduler issuing parity line reads into free partitions.
module ecr_drain (
  input  logic                clk,
  input  logic                reset,
  input  logic [2:0]          code_m,
  input  logic                next_ready,
  input  logic [5:0]          next_stripe,
  output logic                drain_start,
  input  logic [5:0]          port_use,
  output logic [5:0]          drain_grant,
  output logic [5:0]          force_grant,
  output logic [6:0]          drain_addr,
  output logic [15:0]         drain_tag,
  input  logic                egress_step,
  output logic [4:0]          egress_alloc,
  output logic                issue_valid,
  output logic [3:0]          issue_index,
  output logic                issue_pair,
  output logic [5:0]          issue_stripe,
  output logic [3:0]          issue_offset,
  output logic                issue_last,
  output logic [1:0]          issue_half
);

  // PARTITION GEOMETRY
  // Hop count from the spine for u_part0 .. u_part5. The first three are
  // on the west drain bus, the others on the east one.
  localparam logic [5:0][1:0] HOPS = {2'd3, 2'd2, 2'd1, 2'd1, 2'd2, 2'd3};

  // STRIPE HANDOVER
  // The next COMPLETE stripe is taken from the tracker while the current
  // one drains, so its first read can follow the current one's last read
  // in the next cycle.
  logic                active;
  logic                queued;
  logic [5:0]          queued_stripe;
  logic [5:0]          stripe;
  logic [15:0][5:0]    owner;
  logic [15:0]         remaining;
  logic                advance;

  assign drain_start = next_ready & ~queued;

  // Line 16s+o is split as s = 3t+r, so 16s = 48t + 16r and the first
  // owner and base address come from small constant tables.
  function automatic logic [2:0] first_owner(input logic [5:0] id);
    case (2'(id % 6'd3))
      2'd1:    first_owner = 3'd4;
      2'd2:    first_owner = 3'd2;
      default: first_owner = 3'd0;
    endcase
  endfunction

  logic [6:0]          base_addr;
  logic [2:0]          base_owner;

  always_comb begin
    logic [3:0] third;
    third = 4'(stripe / 6'd3);
    base_owner = first_owner(stripe);
    case (base_owner)
      3'd4:    base_addr = 7'(8 * third + 2);
      3'd2:    base_addr = 7'(8 * third + 5);
      default: base_addr = 7'(8 * third);
    endcase
  end

  // LINE ADDRESSES
  logic [15:0][6:0]    line_addr;

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      logic [4:0] sum;
      sum = {2'd0, base_owner} + 5'(o);
      line_addr[o] = base_addr + 7'(sum / 5'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int o = 0; o < 16; o++) begin
        logic [4:0] sum;
        sum = {2'd0, first_owner(queued_stripe)} + 5'(o);
        owner[o] <= 6'b000001 << (sum % 5'd6);
      end
    end
  end

  // ISSUE CONDITIONS
  logic [3:0]          wait_count;
  logic                force_read;
  logic [10:0]         west_slots;
  logic [10:0]         east_slots;
  logic [5:0]          arrival_free;
  logic [5:0]          usable;
  logic [4:0]          used;
  logic [4:0]          used_next;
  logic                room_one;
  logic                room_two;
  logic                two_beats;
  logic                room;
  logic                can_issue;
  logic                waiting;

  assign two_beats = code_m > 3'd2;
  assign room = two_beats ? room_two : room_one;
  assign can_issue = active & room;
  assign force_read = wait_count[3];

  // A read into hop h writes the egress buffer 2h+3 and 2h+4 edges after
  // the lane register. Each side's drain bus has its own write port, so
  // only reads on one side can collide.
  always_comb begin
    for (int d = 0; d < 6; d++) begin
      int unsigned first_slot;
      logic [10:0] slots;
      first_slot = 2 * int'(HOPS[d]) + 3;
      slots = (d < 3) ? west_slots : east_slots;
      arrival_free[d] = ~slots[first_slot] & ~slots[first_slot + 1];
      usable[d] = arrival_free[d] & (force_read | ~port_use[d]);
    end
  end

  // LINE PICK
  // Lines go out from the outermost partitions inward, highest offset first
  // within a hop. A read one hop further in than the previous one on its
  // side cannot follow it for two cycles, because their arrival slots
  // overlap. Leaving the inner lines to the end also keeps the last lines
  // of a stripe off partitions that the even-spread order holds for several
  // cycles around a shard boundary, where the guard would take port cycles.
  function automatic logic [15:0] highest(input logic [15:0] lines);
    logic found;
    highest = '0;
    found = 1'b0;
    for (int o = 15; o >= 0; o--) begin
      if (lines[o] & ~found) begin
        highest[o] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  function automatic logic [15:0] outward(input logic [15:0] lines, input logic [15:0] far, input logic [15:0] middle);
    if (|(lines & far)) begin
      outward = highest(lines & far);
    end else if (|(lines & middle)) begin
      outward = highest(lines & middle);
    end else begin
      outward = highest(lines);
    end
  endfunction

  logic [15:0]         far;           // three hops out
  logic [15:0]         middle;        // two hops out
  logic [15:0]         candidate;
  logic [15:0]         pick;
  logic                issue;

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      far[o] = owner[o][0] | owner[o][5];
      middle[o] = owner[o][1] | owner[o][4];
      candidate[o] = remaining[o] & (|(owner[o] & usable));
    end
    pick = outward(candidate, far, middle);
    issue = can_issue & (|candidate);
  end

  // FORCED PICK
  // The same pick as above while the starvation guard holds, chosen a cycle
  // ahead and registered. The guard only holds after a cycle without an
  // issue, so the arrival slots are then the current ones shifted by one and
  // the remaining lines are unchanged. The ports' grants are masked with it,
  // so they never wait for a pick.
  logic [15:0]         forced;
  logic [15:0]         forced_next;
  logic [15:0]         forced_pick;
  logic [5:0]          arrival_next;
  logic [5:0]          forced_owner;
  logic [5:0]          forced_grant;

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      int unsigned first_slot;
      logic [10:0] slots_shifted;
      first_slot = 2 * int'(HOPS[d]) + 3;
      slots_shifted = ((d < 3) ? west_slots : east_slots) >> 1;
      arrival_next[d] = ~slots_shifted[first_slot] & ~slots_shifted[first_slot + 1];
    end
    for (int o = 0; o < 16; o++) begin
      forced[o] = remaining[o] & (|(owner[o] & arrival_free));
      forced_next[o] = remaining[o] & (|(owner[o] & arrival_next));
    end
    forced_pick = outward(forced_next, far, middle);
    forced_owner = '0;
    for (int o = 0; o < 16; o++) begin
      if (forced_pick[o]) begin
        forced_owner = forced_owner | owner[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    forced_grant <= forced_owner;
  end

  assign waiting = can_issue & (|forced);
  assign force_grant = (force_read & can_issue) ? forced_grant : 6'd0;

  // READ WORD
  always_comb begin
    drain_grant = '0;
    drain_addr = '0;
    issue_offset = '0;
    for (int o = 0; o < 16; o++) begin
      if (pick[o]) begin
        drain_grant = drain_grant | owner[o];
        drain_addr = drain_addr | line_addr[o];
        issue_offset = issue_offset | 4'(o);
      end
    end
    drain_grant = issue ? drain_grant : 6'd0;
  end

  assign issue_valid = issue;
  assign issue_index = egress_alloc[3:0];
  assign issue_pair = two_beats;
  assign issue_stripe = stripe;
  // The pick is one of the remaining lines, so it is the last exactly when
  // one line remains. This keeps the pick off the path to the state.
  assign issue_last = (remaining != 16'd0) & ((remaining & (remaining - 16'd1)) == 16'd0);
  assign issue_half = {code_m == 3'd3, code_m == 3'd1};
  assign drain_tag = {11'd0, two_beats, egress_alloc[3:0]};

  // ARRIVAL SLOTS
  logic [10:0]         west_claim;
  logic [10:0]         east_claim;

  always_comb begin
    west_claim = '0;
    east_claim = '0;
    for (int d = 0; d < 6; d++) begin
      int unsigned first_slot;
      first_slot = 2 * int'(HOPS[d]) + 3;
      if (drain_grant[d] & (d < 3)) begin
        west_claim[first_slot] = 1'b1;
        west_claim[first_slot + 1] = 1'b1;
      end
      if (drain_grant[d] & (d >= 3)) begin
        east_claim[first_slot] = 1'b1;
        east_claim[first_slot + 1] = 1'b1;
      end
    end
  end

  // EGRESS ROOM
  // Entries reserved and not yet sent, counted here and compared a cycle
  // ahead, so the forced pick does not wait for a subtraction.
  assign used_next = used + (issue ? (two_beats ? 5'd2 : 5'd1) : 5'd0) - {4'd0, egress_step};

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      used <= used_next;
      room_one <= used_next <= 5'd15;
      room_two <= used_next <= 5'd14;
    end
  end

  // SCHEDULER STATE
  assign advance = queued & (~active | (issue & issue_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      queued <= 1'b0;
      wait_count <= '0;
      remaining <= '0;
      west_slots <= '0;
      east_slots <= '0;
      egress_alloc <= '0;
    end else begin
      west_slots <= (west_slots | west_claim) >> 1;
      east_slots <= (east_slots | east_claim) >> 1;

      if (drain_start) begin
        queued <= 1'b1;
      end else if (advance) begin
        queued <= 1'b0;
      end

      if (advance) begin
        active <= 1'b1;
        remaining <= '1;
      end else if (issue) begin
        remaining <= remaining & ~pick;
        active <= ~issue_last;
      end

      // Starvation guard: the ninth blocked cycle wins over the ports.
      // Only a cycle with a line whose arrival slot is free counts, because
      // in any other cycle the read could not go even into a free partition.
      if (issue | ~active) begin
        wait_count <= '0;
      end else if (waiting & ~force_read) begin
        wait_count <= wait_count + 4'd1;
      end

      if (issue) begin
        egress_alloc <= egress_alloc + (two_beats ? 5'd2 : 5'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      queued_stripe <= next_stripe;
    end
    if (advance) begin
      stripe <= queued_stripe;
    end
  end

endmodule
