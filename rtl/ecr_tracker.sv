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
  output logic [47:0][1:0]    stripe_state,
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

  // QUEUE STORAGE
  logic [47:0][5:0]    queue;
  logic [5:0]          head_pointer;
  logic [5:0]          drain_pointer;
  logic [5:0]          tail_pointer;
  logic [5:0]          pending_count;

  // ENQUEUE
  always_ff @(posedge clk) begin
    if (open_valid) begin
      queue[tail_pointer] <= open_stripe;
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= '0;
      drain_pointer <= '0;
      tail_pointer <= '0;
      pending_count <= '0;
      busy_count <= '0;
    end else begin
      if (open_valid) begin
        tail_pointer <= wrap_add(tail_pointer, 3'd1);
      end
      if (drain_start) begin
        drain_pointer <= wrap_add(drain_pointer, 3'd1);
      end
      if (release_valid) begin
        head_pointer <= wrap_add(head_pointer, 3'd1);
      end
      pending_count <= pending_count + {5'd0, open_valid} - {5'd0, drain_start};
      busy_count <= busy_count + {5'd0, open_valid} - {5'd0, release_valid};
    end
  end

  // DRAIN CANDIDATE
  assign next_stripe = queue[drain_pointer];
  assign next_ready = (pending_count != 6'd0) & (stripe_state[next_stripe] == COMPLETE);
  assign head_stripe = queue[head_pointer];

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
  logic [11:0]         k_mask;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      k_mask[b] = 4'(b) < code_k;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 48; s++) begin
      if (reset) begin
        stripe_state[s] <= IDLE;
      end else begin
        case (stripe_state[s])
          IDLE: begin
            if (open_valid & (open_stripe == 6'(s))) begin
              stripe_state[s] <= OPEN;
            end
          end
          OPEN: begin
            if (&(shard_done[s] | ~k_mask)) begin
              stripe_state[s] <= COMPLETE;
            end
          end
          COMPLETE: begin
            if (drain_start & (next_stripe == 6'(s))) begin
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
    open_any = 1'b0;
    for (int s = 0; s < 48; s++) begin
      open_any = open_any | (stripe_state[s] == OPEN);
    end
  end

endmodule
