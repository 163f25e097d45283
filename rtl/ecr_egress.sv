// Egress buffer of 16 beats, filled out of order and sent in issue order.
module ecr_egress (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                issue_valid,
  input  logic [3:0]          issue_index,
  input  logic                issue_pair,
  input  logic [5:0]          issue_stripe,
  input  logic [3:0]          issue_offset,
  input  logic                issue_last,
  input  logic [1:0]          issue_half,
  input  logic [4:0]          alloc_pointer,
  output logic                read_step,
  input  logic                west_valid,
  input  logic                west_pair,
  input  logic [4:0]          west_tag,
  input  logic [255:0]        west_data,
  input  logic                east_valid,
  input  logic                east_pair,
  input  logic [4:0]          east_tag,
  input  logic [255:0]        east_data,
  output logic                egr_tvalid,
  input  logic                egr_tready,
  output logic [255:0]        egr_tdata,
  output logic [31:0]         egr_tkeep,
  output logic [10:0]         egr_tuser,
  output logic                egr_tlast,
  output logic                release_valid,
  output logic [5:0]          release_stripe
);

  // ENTRIES
  logic [15:0][255:0]  data;
  logic [15:0]         written;
  logic [15:0][5:0]    meta_stripe;
  logic [15:0][3:0]    meta_offset;
  logic [15:0]         meta_pair;
  logic [15:0]         meta_last;
  logic [15:0]         meta_half;
  logic [4:0]          commit_pointer;
  logic [4:0]          read_pointer;

  // ARRIVAL WRITE
  // Each drain bus has its own write port, and the scheduler never gives
  // two reads the same entry, so both sides can arrive in one cycle. The
  // tag holds the reserved entry and whether the second beat is kept.
  logic                west_keep;
  logic                east_keep;
  logic [3:0]          west_index;
  logic [3:0]          east_index;

  assign west_keep = west_valid & (~west_pair | west_tag[4]);
  assign east_keep = east_valid & (~east_pair | east_tag[4]);
  assign west_index = west_tag[3:0] + {3'd0, west_pair};
  assign east_index = east_tag[3:0] + {3'd0, east_pair};

  // ENTRY CLOCK GATES
  // Each entry has its own gated clock, so its 256 flops need no hold mux.
  logic [15:0]         west_hit;
  logic [15:0]         east_hit;
  logic [15:0]         arrive_hit;
  logic [15:0]         entry_clk;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign west_hit[e] = west_keep & (west_index == 4'(e));
    assign east_hit[e] = east_keep & (east_index == 4'(e));
    assign arrive_hit[e] = west_hit[e] | east_hit[e];

    ecr_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (arrive_hit[e]),
      .SE   (scan_en),
      .GCLK (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data[e] <= west_hit[e] ? west_data : east_data;
    end
  end

  // ISSUE METADATA
  logic [3:0]          second_index;

  assign second_index = issue_index + 4'd1;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (issue_valid & (issue_index == 4'(e))) begin
        meta_stripe[e] <= issue_stripe;
        meta_offset[e] <= issue_offset;
        meta_pair[e] <= 1'b0;
        meta_last[e] <= issue_last & ~issue_pair;
        meta_half[e] <= issue_half[0];
      end else if (issue_valid & issue_pair & (second_index == 4'(e))) begin
        meta_stripe[e] <= issue_stripe;
        meta_offset[e] <= issue_offset;
        meta_pair[e] <= 1'b1;
        meta_last[e] <= issue_last;
        meta_half[e] <= issue_half[1];
      end
    end
  end

  // COMMIT AND RELEASE
  // Beats are committed in issue order, one a cycle, so a stripe is
  // released only when every beat of it is in the buffer.
  logic                commit_step;
  logic                load;

  assign commit_step = (commit_pointer != alloc_pointer) & written[commit_pointer[3:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
      release_valid <= 1'b0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (arrive_hit[e]) begin
          written[e] <= 1'b1;
        end else if (load & (read_pointer[3:0] == 4'(e))) begin
          written[e] <= 1'b0;
        end
      end
      if (commit_step) begin
        commit_pointer <= commit_pointer + 5'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 5'd1;
      end
      release_valid <= commit_step & meta_last[commit_pointer[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (commit_step) begin
      release_stripe <= meta_stripe[commit_pointer[3:0]];
    end
  end

  // PORT REGISTER
  // A committed beat moves to the port register, which frees its entry.
  logic                port_half;

  assign load = (read_pointer != commit_pointer) & (~egr_tvalid | egr_tready);
  assign read_step = load;

  always_ff @(posedge clk) begin
    if (reset) begin
      egr_tvalid <= 1'b0;
    end else if (~egr_tvalid | egr_tready) begin
      egr_tvalid <= read_pointer != commit_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      egr_tdata <= data[read_pointer[3:0]];
      egr_tuser <= {meta_stripe[read_pointer[3:0]], meta_offset[read_pointer[3:0]], meta_pair[read_pointer[3:0]]};
      port_half <= meta_half[read_pointer[3:0]];
    end
  end

  // Reset, because tlast is a control output and must be known before the
  // first beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      egr_tlast <= 1'b0;
    end else if (load) begin
      egr_tlast <= meta_last[read_pointer[3:0]];
    end
  end

  assign egr_tkeep = port_half ? 32'h0000FFFF : 32'hFFFFFFFF;

endmodule
