// Ingress port register with a two-entry skid buffer.
module ecr_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         open_gate,
  input  logic         tvalid,
  output logic         tready,
  input  logic [127:0] tdata,
  input  logic [13:0]  tuser,
  input  logic         tlast,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [13:0]  head_user,
  output logic         head_last,
  input  logic         head_pop,
  input  logic         release_valid,
  input  logic [5:0]   release_stripe,
  output logic         head_stale
);

  // STORAGE
  logic         spare_valid;
  logic [13:0]  spare_user;
  logic         spare_last;

  logic         accept;
  logic         pop;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         head_from_spare;
  logic         head_from_port;
  logic         spare_load;

  // OCCUPANCY
  assign accept = tvalid & tready;
  assign pop = head_pop & head_valid;
  assign count = {1'b0, head_valid} + {1'b0, spare_valid};
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  // LOAD SELECTS
  // The buffer is never full while tready is high, so a pop and a
  // beat into a full buffer cannot meet.
  assign head_from_spare = pop & spare_valid;
  assign head_from_port = accept & (~head_valid | (pop & ~spare_valid));
  assign spare_load = accept & head_valid & ~pop;

  // VALID AND READY
  logic         write_slot;
  logic         read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      tready <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      head_valid <= count_next != 2'd0;
      spare_valid <= count_next == 2'd2;
      tready <= open_gate & (count_next != 2'd2);
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ pop;
    end
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_user <= spare_user;
      head_last <= spare_last;
    end else if (head_from_port) begin
      head_user <= tuser;
      head_last <= tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_user <= tuser;
      spare_last <= tlast;
    end
  end

  // DATA SLOTS
  // The data stays in the slot it was written to and the head is selected
  // by read_slot, so the late pop reaches only the tag registers above.
  logic [1:0][127:0] slot_data;

  for (genvar e = 0; e < 2; e++) begin : g_slot
    logic slot_clk;

    ecr_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (accept & (write_slot == 1'(e))),
      .SE   (scan_en),
      .GCLK (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data[e] <= tdata;
    end
  end

  assign head_data = slot_data[read_slot];

  // STALE BEATS
  // A beat still held at the edge that samples its stripe's release pulse
  // belongs to the released use, so it is marked and judged as a beat of a
  // closed stripe. A beat taken at that edge may be the next use's and is not
  // marked. The marks stay with the data slot, so the pop does not reach them.
  logic [1:0]   slot_stale;

  for (genvar e = 0; e < 2; e++) begin : g_stale
    logic [5:0] held_stripe;
    logic       take;
    logic       hit;

    assign held_stripe = (read_slot == 1'(e)) ? head_user[13:8] : spare_user[13:8];
    assign take = accept & (write_slot == 1'(e));
    assign hit = release_valid & (held_stripe == release_stripe);

    always_ff @(posedge clk) begin
      if (take) begin
        slot_stale[e] <= 1'b0;
      end else if (hit) begin
        slot_stale[e] <= 1'b1;
      end
    end
  end

  assign head_stale = slot_stale[read_slot];

endmodule
