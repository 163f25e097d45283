// Ingress judge, per-partition arbitration and lane crossbar of the spine.
module ecr_distributor (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [3:0]          head_valid,
  input  logic [3:0][127:0]   head_data,
  input  logic [3:0][13:0]    head_user,
  input  logic [3:0]          head_last,
  input  logic [3:0]          head_stale,
  output logic [3:0]          head_pop,
  input  logic [3:0]          code_k,
  input  logic [11:0][31:0]   coef,
  input  logic [47:0]         stripe_idle,
  input  logic [47:0]         stripe_closed,
  input  logic [47:0][11:0]   shard_done,
  output logic                open_valid,
  output logic [5:0]          open_stripe,
  output logic [3:0]          done_valid,
  output logic [3:0][5:0]     done_stripe,
  output logic [3:0][3:0]     done_shard,
  output logic [3:0]          drop_valid,
  output logic [3:0][5:0]     drop_cause,
  output logic [5:0]          port_use,
  input  logic [5:0]          drain_grant,
  input  logic [5:0]          force_grant,
  input  logic [6:0]          drain_addr,
  input  logic [15:0]         drain_tag,
  output logic [5:0]          lane_valid,
  output logic [5:0]          lane_read,
  output logic [5:0][6:0]     lane_addr,
  output logic [5:0][127:0]   lane_data,
  output logic [5:0][31:0]    lane_coef,
  output logic                busy
);

  // PORT RECORDS
  logic [3:0]          carry_active;
  logic [3:0]          carry_drop;
  logic [3:0][5:0]     carry_cause;
  logic [3:0][9:0]     carry_tag;

  // JUDGED BEATS
  logic [3:0]          judged_valid;
  logic [3:0][5:0]     judged_owner;
  logic [3:0][6:0]     judged_addr;
  logic [3:0][127:0]   judged_data;
  logic [3:0][31:0]    judged_coef;
  logic [3:0]          judged_last;
  logic [3:0][9:0]     judged_tag;

  // COEFFICIENTS AND K
  // Padded to the full 4-bit shard range so that an out-of-range tag
  // reads zero instead of an undefined entry.
  logic [15:0][31:0]   coef_table;
  logic [15:0]         k_mask;

  always_comb begin
    coef_table = '0;
    for (int s = 0; s < 12; s++) begin
      coef_table[s] = coef[s];
    end
    for (int s = 0; s < 16; s++) begin
      k_mask[s] = 5'(s) < {1'b0, code_k};
    end
  end

  // HEAD FIELDS
  logic [3:0][9:0]     head_tag;
  logic [3:0][5:0]     head_stripe;
  logic [3:0][3:0]     head_shard;
  logic [3:0][3:0]     head_offset;
  logic [3:0]          first;
  logic [3:0][47:0]    stripe_hot;
  logic [3:0][11:0]    shard_hot;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head_tag[q] = head_user[q][13:4];
      head_stripe[q] = head_user[q][13:8];
      head_shard[q] = head_user[q][7:4];
      head_offset[q] = head_user[q][3:0];
      first[q] = ~carry_active[q];
      for (int s = 0; s < 48; s++) begin
        stripe_hot[q][s] = head_stripe[q] == 6'(s);
      end
      for (int b = 0; b < 12; b++) begin
        shard_hot[q][b] = head_shard[q] == 4'(b);
      end
    end
  end

  // STRIPE LOOKUPS
  // Stripes 48 to 63 match no one-hot bit and read zero here. The range
  // rule comes first and drops them, so no other rule sees that zero.
  logic [3:0]          head_idle;
  logic [3:0]          head_closed;
  logic [3:0]          head_done;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head_idle[q] = 1'b0;
      head_closed[q] = 1'b0;
      head_done[q] = 1'b0;
      for (int s = 0; s < 48; s++) begin
        head_idle[q] = head_idle[q] | (stripe_hot[q][s] & stripe_idle[s]);
        head_closed[q] = head_closed[q] | (stripe_hot[q][s] & stripe_closed[s]);
        head_done[q] = head_done[q] | (stripe_hot[q][s] & (|(shard_done[s] & shard_hot[q])));
      end
    end
  end

  // LINE PLACEMENT
  // Line 16s+o is split as s = 3t+r, so 16s = 48t + 16r and both
  // quotient and remainder by 6 come from small constant tables.
  logic [3:0][5:0]     place_owner;
  logic [3:0][6:0]     place_addr;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0] third;
      logic [1:0] rest;
      logic [6:0] base;
      logic [4:0] sum;
      third = 4'(head_stripe[q] / 6'd3);
      rest = 2'(head_stripe[q] % 6'd3);
      case (rest)
        2'd1:    begin base = 7'(8 * third + 2); sum = 5'd4 + {1'b0, head_offset[q]}; end
        2'd2:    begin base = 7'(8 * third + 5); sum = 5'd2 + {1'b0, head_offset[q]}; end
        default: begin base = 7'(8 * third); sum = {1'b0, head_offset[q]}; end
      endcase
      place_addr[q] = base + 7'(sum / 5'd6);
      place_owner[q] = 6'b000001 << (sum % 5'd6);
    end
  end

  // CARRY MATCHES
  logic [3:0]          slot_free;
  logic [3:0]          held;
  logic [3:0]          claim;
  logic [3:0]          own_pending;
  logic [3:0]          other_busy;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      other_busy[q] = 1'b0;
      own_pending[q] = judged_valid[q] & judged_last[q] & (judged_tag[q] == head_tag[q]);
      for (int p = 0; p < 4; p++) begin
        if (p != q) begin
          if (carry_active[p] & ~carry_drop[p] & (carry_tag[p] == head_tag[q])) begin
            other_busy[q] = 1'b1;
          end
          if (judged_valid[p] & judged_last[p] & (judged_tag[p] == head_tag[q])) begin
            other_busy[q] = 1'b1;
          end
        end
      end
      held[q] = other_busy[q] | own_pending[q];
      claim[q] = head_valid[q] & first[q] & slot_free[q] & ~held[q] & ~head_stale[q];
    end
  end

  // DROP RULES
  logic [3:0]          drop;
  logic [3:0][5:0]     cause;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic range_fault;
      logic shard_fault;
      logic shard_done_now;
      logic shard_busy;
      range_fault = head_stripe[q][5:4] == 2'b11;
      shard_fault = ~k_mask[head_shard[q]];
      shard_done_now = head_done[q] | own_pending[q];
      shard_busy = other_busy[q];
      for (int p = 0; p < q; p++) begin
        if (claim[p] & (head_tag[p] == head_tag[q])) begin
          shard_busy = 1'b1;
        end
      end

      cause[q] = '0;
      if (~first[q]) begin
        if (head_tag[q] != carry_tag[q]) begin
          cause[q][5] = 1'b1;
        end else begin
          cause[q] = carry_cause[q];
        end
        drop[q] = carry_drop[q] | (head_tag[q] != carry_tag[q]);
      end else begin
        if (range_fault) begin
          cause[q][0] = 1'b1;
        end else if (head_closed[q]) begin
          cause[q][1] = 1'b1;
        end else if (shard_fault) begin
          cause[q][2] = 1'b1;
        end else if (shard_done_now) begin
          cause[q][3] = 1'b1;
        end else if (shard_busy) begin
          cause[q][4] = 1'b1;
        end
        drop[q] = |cause[q];
      end

      // A stale first beat is dropped under rule 2 whatever the rules above
      // find, so it joins the drop at its last gate. Its flag is set in the
      // drop events.
      drop[q] = drop[q] | (first[q] & head_stale[q]);
    end
  end

  // STRIPE OPENS
  // One stripe opens a cycle, so the queue has one write port. The lead
  // rotates among the ports with an opening beat, starting after the last
  // lead, so a port that opens a stripe every cycle cannot starve the
  // others. A port whose first beat would open another stripe waits a
  // cycle. Ports opening the leader's stripe in the same cycle enqueue it
  // once.
  logic [1:0]          open_last;
  logic [3:0][3:0]     open_ahead;
  logic [3:0]          open_ready;
  logic [3:0]          open_lead;
  logic [3:0]          open_blocked;
  logic [3:0]          fire;
  logic [3:0]          write_fire;

  // Port p is ahead of port q when it comes first after the last lead.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        open_ahead[q][p] = (2'(p) - open_last - 2'd1) < (2'(q) - open_last - 2'd1);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      open_ready[q] = head_valid[q] & first[q] & ~drop[q] & slot_free[q] & head_idle[q];
    end
    for (int q = 0; q < 4; q++) begin
      open_lead[q] = open_ready[q] & ~(|(open_ready & open_ahead[q]));
    end
    for (int q = 0; q < 4; q++) begin
      open_blocked[q] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (open_ahead[q][p] & open_lead[p] & (head_stripe[p] != head_stripe[q])) begin
          open_blocked[q] = 1'b1;
        end
      end
      fire[q] = head_valid[q] & (drop[q] | (slot_free[q] & ~(open_blocked[q] & first[q] & head_idle[q])));
      write_fire[q] = fire[q] & ~drop[q];
    end

    open_valid = |open_ready;
    open_stripe = '0;
    for (int q = 0; q < 4; q++) begin
      if (open_lead[q]) begin
        open_stripe = open_stripe | head_stripe[q];
      end
    end
  end

  // Port 0 leads first after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_last <= 2'd3;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (open_lead[q]) begin
          open_last <= 2'(q);
        end
      end
    end
  end

  assign head_pop = fire;

  // DROP EVENTS
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      drop_valid[q] = fire[q] & drop[q];
      drop_cause[q] = cause[q];
      if (first[q] & head_stale[q]) begin
        drop_cause[q] = 6'b000010;
      end
    end
  end

  // PORT RECORD UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      carry_active <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (fire[q]) begin
          carry_active[q] <= ~head_last[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (fire[q] & first[q]) begin
        carry_tag[q] <= head_tag[q];
        carry_drop[q] <= drop[q];
        carry_cause[q] <= drop_cause[q];
      end
    end
  end

  // ARBITRATION
  logic [5:0][3:0]     request;
  logic [5:0][3:0]     port_grant;
  logic [5:0][1:0]     last_winner;
  logic [3:0]          granted;

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      for (int p = 0; p < 4; p++) begin
        request[d][p] = judged_valid[p] & judged_owner[p][d];
      end
      port_use[d] = |request[d];
    end
  end

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      logic found;
      port_grant[d] = '0;
      found = 1'b0;
      for (int i = 1; i <= 4; i++) begin
        logic [1:0] index;
        index = last_winner[d] + 2'(i);
        if (request[d][index] & ~found) begin
          port_grant[d][index] = ~force_grant[d];
          found = 1'b1;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      granted[p] = 1'b0;
      for (int d = 0; d < 6; d++) begin
        granted[p] = granted[p] | port_grant[d][p];
      end
      slot_free[p] = ~judged_valid[p] | granted[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_winner <= '0;
    end else begin
      for (int d = 0; d < 6; d++) begin
        for (int p = 0; p < 4; p++) begin
          if (port_grant[d][p]) begin
            last_winner[d] <= 2'(p);
          end
        end
      end
    end
  end

  // SHARD DONE EVENTS
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      done_valid[p] = granted[p] & judged_last[p];
      done_stripe[p] = judged_tag[p][9:4];
      done_shard[p] = judged_tag[p][3:0];
    end
  end

  // JUDGED REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      judged_valid <= '0;
    end else begin
      judged_valid <= write_fire | (judged_valid & ~granted);
    end
  end

  // A free slot loads whatever the head holds, on its own gated clock.
  // Without a write the valid bit stays low, so the fields need not wait
  // for the late write_fire.
  for (genvar q = 0; q < 4; q++) begin : g_judged
    logic judged_clk;

    ecr_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (slot_free[q]),
      .SE   (scan_en),
      .GCLK (judged_clk)
    );

    always_ff @(posedge judged_clk) begin
      judged_owner[q] <= place_owner[q];
      judged_addr[q] <= place_addr[q];
      judged_data[q] <= head_data[q];
      judged_coef[q] <= coef_table[head_shard[q]];
      judged_last[q] <= head_last[q];
      judged_tag[q] <= head_tag[q];
    end
  end

  // LANE CROSSBAR
  logic [5:0][6:0]     next_addr;
  logic [5:0][127:0]   next_data;
  logic [5:0][31:0]    next_coef;

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      next_addr[d] = drain_grant[d] ? drain_addr : 7'd0;
      next_data[d] = drain_grant[d] ? {112'd0, drain_tag} : 128'd0;
      next_coef[d] = '0;
      for (int p = 0; p < 4; p++) begin
        if (port_grant[d][p]) begin
          next_addr[d] = next_addr[d] | judged_addr[p];
          next_data[d] = next_data[d] | judged_data[p];
          next_coef[d] = next_coef[d] | judged_coef[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      lane_read <= '0;
    end else begin
      for (int d = 0; d < 6; d++) begin
        lane_valid[d] <= (|port_grant[d]) | drain_grant[d];
        lane_read[d] <= drain_grant[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_addr <= next_addr;
    lane_data <= next_data;
    lane_coef <= next_coef;
  end

  assign busy = (|judged_valid) | (|lane_valid);

endmodule
