// March C- self-test of the partition's eight parity macros.
module ecr_mbist_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         test_mode,
  input  logic [511:0] read_data,
  output logic         macro_read,
  output logic         macro_write,
  output logic [6:0]   macro_addr,
  output logic         macro_bit,
  output logic         done,
  output logic [7:0]   fail
);

  logic       run_last;
  logic       running;
  logic       started;
  logic [2:0] element;
  logic [6:0] address;
  logic       second_op;
  logic       check;
  logic       expect_one;

  // ELEMENT DECODE
  // 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up
  logic two_ops;
  logic descending;
  logic last_address;
  logic read_one;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);
  assign read_one = (element == 3'd2) || (element == 3'd4);

  // MACRO OPERATIONS
  assign macro_read = running && (element != 3'd0) && !second_op;
  assign macro_write = running && (element != 3'd5) && (second_op || (element == 3'd0));
  assign macro_addr = address;
  assign macro_bit = (element == 3'd1) || (element == 3'd3);

  // COMPARE
  logic [7:0] mismatch;

  for (genvar bank = 0; bank < 8; bank++) begin : g_compare
    assign mismatch[bank] = expect_one ? ~&read_data[64 * bank +: 64] : |read_data[64 * bank +: 64];
  end

  // SEQUENCE
  // The compare is held off in test mode because scan capture would load the macros' unknown outputs.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_last <= 1'b0;
      running <= 1'b0;
      started <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      second_op <= 1'b0;
      check <= 1'b0;
      expect_one <= 1'b0;
      done <= 1'b0;
      fail <= 8'h00;
    end else begin
      run_last <= run;
      check <= macro_read && !test_mode;
      expect_one <= read_one;
      done <= run && started && !running && !check;

      if (check) begin
        fail <= fail | mismatch;
      end

      if (run && !run_last) begin
        running <= 1'b1;
        started <= 1'b1;
        element <= 3'd0;
        address <= 7'd0;
        second_op <= 1'b0;
        fail <= 8'h00;
      end else if (!run) begin
        running <= 1'b0;
        started <= 1'b0;
      end else if (running) begin
        if (two_ops && !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!last_address) begin
            address <= descending ? address - 7'd1 : address + 7'd1;
          end else if (element == 3'd5) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 7'd127 : 7'd0;
          end
        end
      end
    end
  end

endmodule
