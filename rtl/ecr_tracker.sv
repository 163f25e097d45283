// Stripe tracker: stripe states, done-shard masks and the release queue.
module ecr_tracker (
  input  logic                clk,
  input  logic                reset,
  input  logic [3:0]          code_k,
  input  logic                open_valid,
  input  logic [5:0]          open_stripe,
  input  logic [3:0]          done_valid,
  input  logic [3:0][5:0]     done_stripe,
  input  logic [3:0][3:0]     done_shard,
  input  logic                drain_start,
  input  logic                release_valid,
  input  logic [5:0]          release_stripe,
  output logic [47:0]         stripe_idle,
  output logic [47:0]         stripe_closed,
  output logic [47:0][11:0]   shard_done,
  output logic                next_ready,
  output logic [5:0]          next_stripe,
  output logic [5:0]          busy_count,
  output logic [5:0]          head_stripe,
  output logic                open_any
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  function automatic logic [5:0] wrap_add(input logic [5:0] pointer, input logic [2:0] step);
    logic [6:0] sum;
    sum = {1'b0, pointer} + {4'd0, step};
    if (sum >= 7'd48) begin
      sum = sum - 7'd48;
    end
    return sum[5:0];
  endfunction

  // OPEN EVENTS
  // An open is applied here a cycle after the judge decides it, which keeps
  // the queue and the stripe states off the judge's path. The outputs
  // below add the waiting open back in, so every reader sees it at once.
  logic                opened;
  logic [5:0]          opened_stripe;
  logic [47:0]         open_hot;

  always_ff @(posedge clk) begin
    if (reset) begin
      opened <= 1'b0;
    end else begin
      opened <= open_valid;
    end
  end

  always_ff @(posedge clk) begin
    opened_stripe <= open_stripe;
  end

  always_comb begin
    for (int s = 0; s < 48; s++) begin
      open_hot[s] = opened & (opened_stripe == 6'(s));
    end
  end

  // QUEUE STORAGE
  logic [47:0][5:0]    queue;
  logic [5:0]          head_pointer;
  logic [5:0]          drain_pointer;
  logic [5:0]          tail_pointer;
  logic [5:0]          pending_count;
  logic [5:0]          stripe_count;

  // ENQUEUE
  always_ff @(posedge clk) begin
    if (opened) begin
      queue[tail_pointer] <= opened_stripe;
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= '0;
      drain_pointer <= '0;
      tail_pointer <= '0;
      pending_count <= '0;
      stripe_count <= '0;
    end else begin
      if (opened) begin
        tail_pointer <= wrap_add(tail_pointer, 3'd1);
      end
      if (drain_start) begin
        drain_pointer <= wrap_add(drain_pointer, 3'd1);
      end
      if (release_valid) begin
        head_pointer <= wrap_add(head_pointer, 3'd1);
      end
      pending_count <= pending_count + {5'd0, opened} - {5'd0, drain_start};
      stripe_count <= stripe_count + {5'd0, opened} - {5'd0, release_valid};
    end
  end

  // DRAIN CANDIDATE
  // The stripe at the drain pointer is kept in registers, in binary and
  // one-hot, so that the drain start needs no read of the queue.
  logic [47:0]         next_hot;
  logic [47:0]         complete;
  logic [5:0]          after_pointer;
  logic [5:0]          after_stripe;
  logic                follow;

  assign after_pointer = wrap_add(drain_pointer, 3'd1);
  assign after_stripe = queue[after_pointer];
  assign follow = drain_start ? (pending_count == 6'd1) : (pending_count == 6'd0);

  always_ff @(posedge clk) begin
    if (opened & follow) begin
      next_stripe <= opened_stripe;
      next_hot <= open_hot;
    end else if (drain_start) begin
      next_stripe <= after_stripe;
      for (int s = 0; s < 48; s++) begin
        next_hot[s] <= after_stripe == 6'(s);
      end
    end
  end

  assign next_ready = (pending_count != 6'd0) & (|(next_hot & complete));
  assign head_stripe = (opened & (head_pointer == tail_pointer)) ? opened_stripe : queue[head_pointer];
  assign busy_count = stripe_count + {5'd0, opened};

  // DONE MASKS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 48; s++) begin
      if (reset | (release_valid & (release_stripe == 6'(s)))) begin
        shard_done[s] <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (done_valid[p] & (done_stripe[p] == 6'(s)) & (done_shard[p] < 4'd12)) begin
            shard_done[s][done_shard[p]] <= 1'b1;
          end
        end
      end
    end
  end

  // STRIPE STATES
  logic [47:0][1:0]    stripe_state;
  logic [11:0]         k_mask;
  logic [47:0]         all_done;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      k_mask[b] = 4'(b) < code_k;
    end
    for (int s = 0; s < 48; s++) begin
      all_done[s] = &(shard_done[s] | ~k_mask);
      complete[s] = stripe_state[s] == COMPLETE;
      stripe_idle[s] = (stripe_state[s] == IDLE) & ~open_hot[s];
      stripe_closed[s] = stripe_state[s][1] | ((stripe_state[s] == OPEN) & all_done[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 48; s++) begin
      if (reset) begin
        stripe_state[s] <= IDLE;
      end else begin
        case (stripe_state[s])
          IDLE: begin
            if (open_hot[s]) begin
              stripe_state[s] <= OPEN;
            end
          end
          OPEN: begin
            if (all_done[s]) begin
              stripe_state[s] <= COMPLETE;
            end
          end
          COMPLETE: begin
            if (drain_start & next_hot[s]) begin
              stripe_state[s] <= DRAINING;
            end
          end
          default: begin
            if (release_valid & (release_stripe == 6'(s))) begin
              stripe_state[s] <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // STATUS
  always_comb begin
    open_any = opened;
    for (int s = 0; s < 48; s++) begin
      open_any = open_any | (stripe_state[s] == OPEN);
    end
  end

endmodule
