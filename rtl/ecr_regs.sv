// Core-domain configuration and status registers of the spine.
module ecr_regs (
  input  logic                clk,
  input  logic                reset,
  input  logic                reg_req_valid,
  input  logic                reg_req_write,
  input  logic [11:2]         reg_req_addr,
  input  logic [31:0]         reg_req_wdata,
  output logic                reg_rsp_valid,
  output logic                reg_rsp_error,
  output logic [31:0]         reg_rsp_rdata,
  input  logic                code_locked,
  input  logic [5:0]          busy_count,
  input  logic [5:0]          head_stripe,
  input  logic                ingress_close,
  input  logic                release_valid,
  input  logic [3:0]          drop_valid,
  input  logic [3:0][5:0]     drop_cause,
  output logic                enable,
  output logic [3:0]          code_k,
  output logic [2:0]          code_m,
  output logic [11:0][31:0]   coef
);

  // WORD ADDRESSES
  localparam logic [9:0] CONTROL = 10'h002;
  localparam logic [9:0] CODE = 10'h003;
  localparam logic [9:0] TRACKER = 10'h004;
  localparam logic [9:0] RELEASE_COUNT = 10'h005;
  localparam logic [9:0] ERROR_FLAGS = 10'h006;
  localparam logic [9:0] DROP_COUNT = 10'h007;

  // COEFFICIENT RESET VALUES
  // alpha^(s*p) with alpha = 0x02 in GF(2^8) mod 0x11D.
  localparam logic [11:0][31:0] COEF_RESET = {
    32'h27EAE801, 32'h60B47401, 32'h0C2D3A01, 32'h8F4C1D01,
    32'h75138001, 32'h2DCD4001, 32'h26742001, 32'hCD1D1001,
    32'h3A400801, 32'h40100401, 32'h08040201, 32'h01010101
  };

  // DECODE
  logic                is_coef;
  logic [3:0]          coef_index;
  logic                known;
  logic                read_only;
  logic                guarded;
  logic                refused;
  logic                error;
  logic                write_ok;

  assign is_coef = (reg_req_addr[11:6] == 6'b000100) & (reg_req_addr[5:2] < 4'd12);
  assign coef_index = reg_req_addr[5:2];
  assign known = is_coef | ((reg_req_addr >= CONTROL) & (reg_req_addr <= DROP_COUNT));
  assign read_only = (reg_req_addr == TRACKER) | (reg_req_addr == RELEASE_COUNT);
  assign guarded = is_coef | (reg_req_addr == CODE);

  // Code and coefficients change only while every stripe is IDLE and no
  // head beat is being judged, checked in the cycle the write is applied.
  always_comb begin
    refused = guarded & code_locked;
    if (reg_req_addr == CODE) begin
      if ((reg_req_wdata[3:0] == 4'd0) | (reg_req_wdata[3:0] > 4'd12)) begin
        refused = 1'b1;
      end
      if ((reg_req_wdata[10:8] == 3'd0) | (reg_req_wdata[10:8] > 3'd4)) begin
        refused = 1'b1;
      end
    end
  end

  assign error = ~known | (reg_req_write & (read_only | refused));
  assign write_ok = reg_req_valid & reg_req_write & ~error;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      code_k <= 4'd12;
      code_m <= 3'd4;
      coef <= COEF_RESET;
    end else if (write_ok) begin
      if (reg_req_addr == CONTROL) begin
        enable <= reg_req_wdata[0];
      end
      if (reg_req_addr == CODE) begin
        code_k <= reg_req_wdata[3:0];
        code_m <= reg_req_wdata[10:8];
      end
      if (is_coef) begin
        coef[coef_index] <= reg_req_wdata;
      end
    end
  end

  // ERROR FLAGS AND COUNTERS
  // A drop in the cycle of a clearing write is kept, so no event is lost.
  logic [5:0]          error_flags;
  logic [15:0]         drop_count;
  logic [31:0]         release_count;
  logic [5:0]          new_flags;
  logic [2:0]          new_drops;
  logic [16:0]         drop_sum;
  logic [15:0]         drop_base;

  always_comb begin
    new_flags = '0;
    new_drops = '0;
    for (int p = 0; p < 4; p++) begin
      if (drop_valid[p]) begin
        new_flags = new_flags | drop_cause[p];
        new_drops = new_drops + 3'd1;
      end
    end
    drop_base = (write_ok & (reg_req_addr == DROP_COUNT)) ? 16'd0 : drop_count;
    drop_sum = {1'b0, drop_base} + {14'd0, new_drops};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= '0;
      drop_count <= '0;
      release_count <= '0;
    end else begin
      if (write_ok & (reg_req_addr == ERROR_FLAGS)) begin
        error_flags <= (error_flags & ~reg_req_wdata[5:0]) | new_flags;
      end else begin
        error_flags <= error_flags | new_flags;
      end
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      if (release_valid) begin
        release_count <= release_count + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0]         read_data;

  always_comb begin
    read_data = '0;
    if (is_coef) begin
      read_data = coef[coef_index];
    end else begin
      case (reg_req_addr)
        CONTROL:       read_data[0] = enable;
        CODE:          read_data = {21'd0, code_m, 4'd0, code_k};
        TRACKER:       read_data = {14'd0, ingress_close, busy_count != 6'd0, 2'd0, head_stripe, 2'd0, busy_count};
        RELEASE_COUNT: read_data = release_count;
        ERROR_FLAGS:   read_data[5:0] = error_flags;
        DROP_COUNT:    read_data[15:0] = drop_count;
        default:       read_data = '0;
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rsp_valid <= 1'b0;
    end else begin
      reg_rsp_valid <= reg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req_valid) begin
      reg_rsp_error <= error;
      reg_rsp_rdata <= (error | reg_req_write) ? 32'd0 : read_data;
    end
  end

endmodule
