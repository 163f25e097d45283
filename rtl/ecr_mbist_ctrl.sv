// MBIST sequencer that takes the unit from traffic to March C- and back.
module ecr_mbist_ctrl (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        start_level,    // synchronized start request
  input  logic        status_frozen,  // synchronized status hold
  output logic [57:0] status_view,

  input  logic        unit_drained,
  input  logic        stripe_open_any,
  input  logic        stripe_busy_any,
  input  logic [5:0]  part_done,
  input  logic [47:0] part_fail,
  output logic        ingress_close,
  output logic        mbist_run
);

  typedef enum logic [2:0] {
    MBIST_IDLE,
    MBIST_CLOSE,
    MBIST_CHECK,
    MBIST_QUIET,
    MBIST_RUN,
    MBIST_STOP
  } mbist_state_t;

  mbist_state_t state;

  logic        start_seen;
  logic        start;
  logic [4:0]  settle;
  logic        settle_done;
  logic        done;
  logic        pass;
  logic        refused;
  logic        busy;
  logic [5:0]  first_fail;
  logic [47:0] fail_map;
  logic [5:0]  lowest_fail;

  assign start = start_level & ~start_seen;

  // The settle count covers the path out through the control chain and back
  // through the status chain (about a dozen cycles). It keeps a done level
  // left from the previous run from being taken, and keeps ingress closed
  // until every partition has left MBIST.
  assign settle_done = &settle;

  // LOWEST FAILING MACRO
  always_comb begin
    lowest_fail = '0;
    for (int i = 47; i >= 0; i--) begin
      if (fail_map[i]) begin
        lowest_fail = 6'(i);
      end
    end
  end

  // SEQUENCER
  // start_seen resets high, so a request still high as reset ends is not new.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= MBIST_IDLE;
      start_seen <= 1'b1;
      settle <= '0;
      ingress_close <= 1'b0;
      mbist_run <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
      busy <= 1'b0;
      first_fail <= '0;
      fail_map <= '0;
    end else begin
      start_seen <= start_level;

      if (!settle_done) begin
        settle <= settle + 5'd1;
      end

      case (state)
        MBIST_IDLE: begin
          if (start) begin
            done <= 1'b0;
            pass <= 1'b0;
            refused <= 1'b0;
            busy <= 1'b1;
            first_fail <= '0;
            fail_map <= '0;
            ingress_close <= 1'b1;
            settle <= '0;
            state <= MBIST_CLOSE;
          end
        end

        MBIST_CLOSE: begin
          if (settle_done && unit_drained) begin
            state <= MBIST_CHECK;
          end
        end

        MBIST_CHECK: begin
          if (stripe_open_any) begin
            done <= 1'b1;
            refused <= 1'b1;
            busy <= 1'b0;
            ingress_close <= 1'b0;
            state <= MBIST_IDLE;
          end else begin
            state <= MBIST_QUIET;
          end
        end

        MBIST_QUIET: begin
          if (!stripe_busy_any) begin
            mbist_run <= 1'b1;
            settle <= '0;
            state <= MBIST_RUN;
          end
        end

        MBIST_RUN: begin
          if (settle_done && &part_done) begin
            fail_map <= part_fail;
            mbist_run <= 1'b0;
            settle <= '0;
            state <= MBIST_STOP;
          end
        end

        MBIST_STOP: begin
          if (settle_done) begin
            done <= 1'b1;
            pass <= ~|fail_map;
            first_fail <= lowest_fail;
            busy <= 1'b0;
            ingress_close <= 1'b0;
            state <= MBIST_IDLE;
          end
        end

        default: begin
          state <= MBIST_IDLE;
        end
      endcase
    end
  end

  // STATUS VIEW FOR THE TAP
  // The view is neither updated nor cleared while the TAP holds it, so a core
  // reset cannot change it under a capture.
  always_ff @(posedge core_clk) begin
    if (!status_frozen) begin
      if (core_reset) begin
        status_view <= '0;
      end else begin
        status_view <= {fail_map, first_fail, busy, refused, pass, done};
      end
    end
  end

endmodule
