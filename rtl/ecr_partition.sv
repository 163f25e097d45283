// Parity partition that accumulates lane words into parity lines held in eight macros.
module ecr_partition #(
  parameter int COLUMNS = 16  // only 16 is built; other counts need a byte packer and a line assembler
) (
  input  logic         core_clk,

  // CONTROL CHAIN
  input  logic         ctl_in_reset,
  input  logic         ctl_in_mbist,
  output logic         ctl_out_reset,
  output logic         ctl_out_mbist,

  // LANES
  input  logic [2:0]   lane_in_valid,
  input  logic [2:0]   lane_in_read,
  input  logic [20:0]  lane_in_addr,
  input  logic [383:0] lane_in_data,
  input  logic [95:0]  lane_in_coef,
  output logic [1:0]   lane_out_valid,
  output logic [1:0]   lane_out_read,
  output logic [13:0]  lane_out_addr,
  output logic [255:0] lane_out_data,
  output logic [63:0]  lane_out_coef,

  // DRAIN
  input  logic         drain_in_valid,
  input  logic         drain_in_pair,
  input  logic [15:0]  drain_in_tag,
  input  logic [255:0] drain_in_data,
  output logic         drain_out_valid,
  output logic         drain_out_pair,
  output logic [15:0]  drain_out_tag,
  output logic [255:0] drain_out_data,

  // MBIST STATUS
  input  logic [1:0]   status_in_done,
  input  logic [15:0]  status_in_fail,
  output logic [2:0]   status_out_done,
  output logic [23:0]  status_out_fail,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,  // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int PARITY_BITS = 8 * COLUMNS;
  localparam int LINE_BITS = 4 * PARITY_BITS;
  localparam int PAIR_BITS = 2 * PARITY_BITS;

  assign scan_out = '0;

  // CONTROL CHAIN
  logic reset;
  logic mbist;

  always_ff @(posedge core_clk) begin
    reset <= ctl_in_reset;
    mbist <= ctl_in_mbist;
  end

  assign ctl_out_reset = reset;
  assign ctl_out_mbist = mbist;

  // LANE REGISTERS
  logic [2:0]   lane_valid;
  logic         slot0_clk;
  logic         slot1_clk;
  logic         slot2_clk;
  logic         slot0_read;
  logic [6:0]   slot0_addr;
  logic [127:0] slot0_data;
  logic [31:0]  slot0_coef;
  logic         slot1_read;
  logic [6:0]   slot1_addr;
  logic [127:0] slot1_data;
  logic [31:0]  slot1_coef;
  logic         slot2_read;
  logic [6:0]   slot2_addr;
  logic [127:0] slot2_data;
  logic [31:0]  slot2_coef;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      lane_valid <= 3'b000;
    end else begin
      lane_valid <= lane_in_valid;
    end
  end

  ecr_clock_gate u_gate_slot0 (
    .CLK  (core_clk),
    .ENA  (lane_in_valid[0]),
    .SE   (scan_en),
    .GCLK (slot0_clk)
  );

  ecr_clock_gate u_gate_slot1 (
    .CLK  (core_clk),
    .ENA  (lane_in_valid[1]),
    .SE   (scan_en),
    .GCLK (slot1_clk)
  );

  ecr_clock_gate u_gate_slot2 (
    .CLK  (core_clk),
    .ENA  (lane_in_valid[2]),
    .SE   (scan_en),
    .GCLK (slot2_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_read <= lane_in_read[0];
    slot0_addr <= lane_in_addr[6:0];
    slot0_data <= lane_in_data[127:0];
    slot0_coef <= lane_in_coef[31:0];
  end

  always_ff @(posedge slot1_clk) begin
    slot1_read <= lane_in_read[1];
    slot1_addr <= lane_in_addr[13:7];
    slot1_data <= lane_in_data[255:128];
    slot1_coef <= lane_in_coef[63:32];
  end

  always_ff @(posedge slot2_clk) begin
    slot2_read <= lane_in_read[2];
    slot2_addr <= lane_in_addr[20:14];
    slot2_data <= lane_in_data[383:256];
    slot2_coef <= lane_in_coef[95:64];
  end

  // OUTER LANES
  assign lane_out_valid = lane_valid[2:1];
  assign lane_out_read = {slot2_read, slot1_read};
  assign lane_out_addr = {slot2_addr, slot1_addr};
  assign lane_out_data = {slot2_data, slot1_data};
  assign lane_out_coef = {slot2_coef, slot1_coef};

  // LINE STATE
  // A line is written from its first write until a drain read, and an unwritten line reads as zero.
  logic         written_clk;
  logic [127:0] line_written;
  logic         own_valid;
  logic         hit_stored;
  logic         hit_forward;
  logic         own_memory_read;

  logic         product_valid;
  logic         product_read;
  logic         product_write;
  logic [6:0]   product_addr;
  logic [15:0]  product_tag;

  assign own_valid = lane_valid[0];
  assign hit_stored = line_written[slot0_addr];
  assign hit_forward = product_write && (slot0_addr == product_addr);
  assign own_memory_read = own_valid && hit_stored && !hit_forward;

  ecr_clock_gate u_gate_written (
    .CLK  (core_clk),
    .ENA  (own_valid || reset),
    .SE   (scan_en),
    .GCLK (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (reset) begin
      line_written <= '0;
    end else if (own_valid) begin
      line_written[slot0_addr] <= !slot0_read;
    end
  end

  // GF ARRAY
  logic [31:0]          own_coef;
  logic [LINE_BITS-1:0] product_next;

  // A drain read multiplies by zero, so it takes the stored line unchanged.
  assign own_coef = slot0_read ? 32'h0 : slot0_coef;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [31:0] column_product;

    ecr_gf_column u_gf (
      .data    (slot0_data[8 * column +: 8]),
      .coef    (own_coef),
      .product (column_product)
    );

    for (genvar parity = 0; parity < 4; parity++) begin : g_parity
      assign product_next[PARITY_BITS * parity + 8 * column +: 8] = column_product[8 * parity +: 8];
    end
  end

  // PRODUCT STAGE
  logic                 product_clk;
  logic [LINE_BITS-1:0] product;
  logic                 select_forward;
  logic                 select_stored;

  ecr_clock_gate u_gate_product (
    .CLK  (core_clk),
    .ENA  (own_valid),
    .SE   (scan_en),
    .GCLK (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_read <= 1'b0;
      product_write <= 1'b0;
    end else begin
      product_valid <= own_valid;
      product_read <= own_valid && slot0_read;
      product_write <= own_valid && !slot0_read;
    end
  end

  always_ff @(posedge core_clk) begin
    product_addr <= slot0_addr;
    product_tag <= slot0_data[15:0];
    select_forward <= hit_forward;
    select_stored <= hit_stored && !hit_forward;
  end

  // READ-MODIFY-WRITE
  // Selects come from registers so the loop from macro read data to write data is two gates and an XOR.
  // Stored data is blocked in test mode because the macros are off the chains and unknown in capture.
  logic [LINE_BITS-1:0] read_line;
  logic [LINE_BITS-1:0] held_line;
  logic [LINE_BITS-1:0] base_line;
  logic [LINE_BITS-1:0] new_line;
  logic                 select_memory;

  assign select_memory = select_stored && !test_mode;
  assign base_line = ({LINE_BITS{select_forward}} & held_line) | ({LINE_BITS{select_memory}} & read_line);
  assign new_line = product ^ base_line;

  // WRITE DATA STAGE
  logic        held_clk;
  logic        held_read;
  logic [15:0] held_tag;

  ecr_clock_gate u_gate_held (
    .CLK  (core_clk),
    .ENA  (product_valid),
    .SE   (scan_en),
    .GCLK (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_line <= new_line;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      held_read <= 1'b0;
    end else begin
      held_read <= product_read;
    end
  end

  always_ff @(posedge core_clk) begin
    held_tag <= product_tag;
  end

  // MBIST
  logic       bist_read;
  logic       bist_write;
  logic [6:0] bist_addr;
  logic       bist_bit;
  logic       bist_done;
  logic [7:0] bist_fail;

  ecr_mbist_engine u_mbist (
    .clk         (core_clk),
    .reset       (reset),
    .run         (mbist),
    .test_mode   (test_mode),
    .read_data   (read_line),
    .macro_read  (bist_read),
    .macro_write (bist_write),
    .macro_addr  (bist_addr),
    .macro_bit   (bist_bit),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // MACRO PINS
  logic                 memory_read;
  logic [6:0]           memory_read_addr;
  logic                 memory_write;
  logic [6:0]           memory_write_addr;
  logic [LINE_BITS-1:0] memory_write_data;

  assign memory_read = mbist ? bist_read : own_memory_read;
  assign memory_read_addr = mbist ? bist_addr : slot0_addr;
  assign memory_write = mbist ? bist_write : product_write;
  assign memory_write_addr = mbist ? bist_addr : product_addr;
  assign memory_write_data = mbist ? {LINE_BITS{bist_bit}} : new_line;

  // PARITY MACROS
  // Bank b holds bytes 8 * (b mod 2) upward of parity b div 2.
  ecr_sram_128x64 u_bank0 (
    .clk     (core_clk),
    .rd_en   (memory_read),
    .rd_addr (memory_read_addr),
    .rd_data (read_line[63:0]),
    .wr_en   (memory_write),
    .wr_addr (memory_write_addr),
    .wr_data (memory_write_data[63:0])
  );

  ecr_sram_128x64 u_bank1 (
    .clk     (core_clk),
    .rd_en   (memory_read),
    .rd_addr (memory_read_addr),
    .rd_data (read_line[127:64]),
    .wr_en   (memory_write),
    .wr_addr (memory_write_addr),
    .wr_data (memory_write_data[127:64])
  );

  ecr_sram_128x64 u_bank2 (
    .clk     (core_clk),
    .rd_en   (memory_read),
    .rd_addr (memory_read_addr),
    .rd_data (read_line[191:128]),
    .wr_en   (memory_write),
    .wr_addr (memory_write_addr),
    .wr_data (memory_write_data[191:128])
  );

  ecr_sram_128x64 u_bank3 (
    .clk     (core_clk),
    .rd_en   (memory_read),
    .rd_addr (memory_read_addr),
    .rd_data (read_line[255:192]),
    .wr_en   (memory_write),
    .wr_addr (memory_write_addr),
    .wr_data (memory_write_data[255:192])
  );

  ecr_sram_128x64 u_bank4 (
    .clk     (core_clk),
    .rd_en   (memory_read),
    .rd_addr (memory_read_addr),
    .rd_data (read_line[319:256]),
    .wr_en   (memory_write),
    .wr_addr (memory_write_addr),
    .wr_data (memory_write_data[319:256])
  );

  ecr_sram_128x64 u_bank5 (
    .clk     (core_clk),
    .rd_en   (memory_read),
    .rd_addr (memory_read_addr),
    .rd_data (read_line[383:320]),
    .wr_en   (memory_write),
    .wr_addr (memory_write_addr),
    .wr_data (memory_write_data[383:320])
  );

  ecr_sram_128x64 u_bank6 (
    .clk     (core_clk),
    .rd_en   (memory_read),
    .rd_addr (memory_read_addr),
    .rd_data (read_line[447:384]),
    .wr_en   (memory_write),
    .wr_addr (memory_write_addr),
    .wr_data (memory_write_data[447:384])
  );

  ecr_sram_128x64 u_bank7 (
    .clk     (core_clk),
    .rd_en   (memory_read),
    .rd_addr (memory_read_addr),
    .rd_data (read_line[511:448]),
    .wr_en   (memory_write),
    .wr_addr (memory_write_addr),
    .wr_data (memory_write_data[511:448])
  );

  // DRAIN BEATS
  // A drain read leaves as pair 0 one cycle after its line is held and pair 1 in the cycle after that.
  logic                 second_clk;
  logic                 second_pending;
  logic [PAIR_BITS-1:0] second_pair;
  logic                 drain_clk;

  ecr_clock_gate u_gate_second (
    .CLK  (core_clk),
    .ENA  (held_read),
    .SE   (scan_en),
    .GCLK (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_pair <= held_line[LINE_BITS-1:PAIR_BITS];
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      second_pending <= 1'b0;
      drain_out_valid <= 1'b0;
    end else begin
      second_pending <= held_read;
      drain_out_valid <= held_read || second_pending || drain_in_valid;
    end
  end

  // DRAIN BUS
  // Own beats win because the spine never sends a beat that would meet them.
  ecr_clock_gate u_gate_drain (
    .CLK  (core_clk),
    .ENA  (held_read || second_pending || drain_in_valid),
    .SE   (scan_en),
    .GCLK (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (held_read) begin
      drain_out_pair <= 1'b0;
      drain_out_tag <= held_tag;
      drain_out_data <= held_line[PAIR_BITS-1:0];
    end else if (second_pending) begin
      drain_out_pair <= 1'b1;
      drain_out_data <= second_pair;
    end else begin
      drain_out_pair <= drain_in_pair;
      drain_out_tag <= drain_in_tag;
      drain_out_data <= drain_in_data;
    end
  end

  // STATUS CHAIN
  logic [1:0]  relay_done;
  logic [15:0] relay_fail;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      relay_done <= 2'b00;
      relay_fail <= 16'h0000;
    end else begin
      relay_done <= status_in_done;
      relay_fail <= status_in_fail;
    end
  end

  assign status_out_done = {relay_done, bist_done};
  assign status_out_fail = {relay_fail, bist_fail};

endmodule
