// AHB-Lite slave on the fabric clock with its handshake into the core domain.
module ecr_ahb_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CORE REGISTER PORT
  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [11:2] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic        reg_rsp_error,
  input  logic [31:0] reg_rsp_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h0EC7_0100;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_LOAD,
    BUS_WAIT,
    BUS_ERROR,
    BUS_ERROR_END
  } bus_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  bus_state_t  bus_state;
  core_state_t core_state;

  // CROSSING SIGNALS
  logic        request;          // fabric level, held until acknowledged
  logic        request_seen;     // request in the core domain
  logic        acknowledge;      // core level, response held
  logic        acknowledge_seen; // acknowledge in the fabric domain
  logic        core_running;     // core out of reset
  logic        core_ready;       // core_running in the fabric domain

  // Held request and response words. They have no reset because a reset on
  // one side must not change them while the other side may be capturing.
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        held_error;
  logic [31:0] held_rdata;

  // ADDRESS PHASE
  // The address phase is registered and decoded in the first data phase
  // cycle, one wait state, because the pins sit at the east end, far from
  // the response registers.
  logic        transfer;
  logic        phase_write;
  logic        phase_legal;
  logic [11:2] phase_addr;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;

  always_ff @(posedge fabric_clk) begin
    if (transfer) begin
      phase_write <= ahb_hwrite;
      phase_legal <= (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
      phase_addr <= ahb_haddr[11:2];
    end
  end

  // ADDRESS DECODE
  logic is_id;
  logic is_status;
  logic is_control;
  logic is_coef;
  logic is_core;

  assign is_id = phase_addr == 10'h000;
  assign is_status = phase_addr == 10'h001;
  assign is_control = (phase_addr[11:5] == 7'h00) & (phase_addr[4:3] != 2'b00);
  assign is_coef = (phase_addr[11:8] == 4'h1) & (phase_addr[7:6] == 2'b00) & (phase_addr[5:2] < 4'd12);
  assign is_core = is_control | is_coef;

  // FABRIC SIDE
  ecr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(fabric_clk),
    .reset(fabric_reset),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Resets to "core in reset", so no access is sent before the real state is seen.
  ecr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_core_ready_sync (
    .clk(fabric_clk),
    .reset(fabric_reset),
    .d(core_running),
    .q(core_ready)
  );

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      bus_state <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      request <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE,
        BUS_ERROR_END: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          bus_state <= BUS_IDLE;
          if (transfer) begin
            ahb_hreadyout <= 1'b0;
            bus_state <= BUS_DECODE;
          end
        end

        BUS_DECODE: begin
          if (!phase_legal) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (is_id && !phase_write) begin
            ahb_hrdata <= ID_VALUE;
            ahb_hreadyout <= 1'b1;
            bus_state <= BUS_IDLE;
          end else if (is_status && !phase_write) begin
            ahb_hrdata <= {31'b0, ~core_ready};
            ahb_hreadyout <= 1'b1;
            bus_state <= BUS_IDLE;
          end else if (is_core && core_ready) begin
            bus_state <= BUS_LOAD;
          end else begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end
        end

        // Write data is valid from the first data phase cycle. A new request
        // waits until the previous acknowledge has returned to zero.
        BUS_LOAD: begin
          if (!core_ready) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            bus_state <= BUS_WAIT;
          end
        end

        BUS_WAIT: begin
          if (!core_ready) begin
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            if (held_error) begin
              ahb_hresp <= 1'b1;
              bus_state <= BUS_ERROR;
            end else begin
              ahb_hrdata <= held_rdata;
              ahb_hreadyout <= 1'b1;
              bus_state <= BUS_IDLE;
            end
          end
        end

        BUS_ERROR: begin
          ahb_hreadyout <= 1'b1;
          bus_state <= BUS_ERROR_END;
        end

        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  always_ff @(posedge fabric_clk) begin
    if (bus_state == BUS_DECODE && is_core) begin
      held_write <= phase_write;
      held_addr <= phase_addr;
    end

    if (bus_state == BUS_LOAD && !acknowledge_seen) begin
      held_wdata <= ahb_hwdata;
    end
  end

  // CORE SIDE
  ecr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(core_clk),
    .reset(core_reset),
    .d(request),
    .q(request_seen)
  );

  // A request that the fabric withdrew (fabric reset) still runs to its one
  // response, which is then dropped, so it is never issued twice.
  logic withdrawn;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      core_running <= 1'b0;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
      reg_req_valid <= 1'b0;
      reg_req_write <= 1'b0;
      reg_req_addr <= '0;
      reg_req_wdata <= '0;
    end else begin
      core_running <= 1'b1;
      reg_req_valid <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            reg_req_valid <= 1'b1;
            reg_req_write <= held_write;
            reg_req_addr <= held_addr;
            reg_req_wdata <= held_wdata;
            withdrawn <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end

          if (reg_rsp_valid) begin
            if (withdrawn || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state <= CORE_DONE;
            end
          end
        end

        CORE_DONE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // HELD RESPONSE
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && reg_rsp_valid) begin
      held_error <= reg_rsp_error;
      held_rdata <= reg_rsp_rdata;
    end
  end

endmodule
