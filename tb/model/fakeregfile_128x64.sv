// Behavioural model of the ASAP7 fakeregfile_128x64 register file with its real pins.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam logic [6:0]  DEFECT_WORD = 7'd37;
  localparam logic [6:0]  ALIAS_WORD = 7'd101;
  localparam logic [63:0] DEFECT_BIT = 64'h0000_0000_0000_2000;

  logic [63:0] memory [128];
  logic [63:0] stuck_one;
  logic [63:0] stuck_zero;
  logic        alias_write;

  // DEFECT INJECTION
  // Macro number 8 * partition + bank, taken from the instance path (u_partP, u_bankB).
  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        if (path[i + key.len()] >= "0" && path[i + key.len()] <= "9") begin
          return int'(path[i + key.len()]) - int'("0");
        end
      end
    end
    return 0;
  endfunction

  // True when number is one of the comma-separated decimal numbers in list (such as "12,41").
  function automatic bit listed(string list, int number);
    int value;
    bit digits;
    bit valid;
    value = 0;
    digits = 1'b0;
    valid = 1'b1;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (digits && valid && value == number) return 1'b1;
        value = 0;
        digits = 1'b0;
        valid = 1'b1;
      end else if (list[i] >= "0" && list[i] <= "9") begin
        value = 10 * value + (int'(list[i]) - int'("0"));
        digits = 1'b1;
      end else begin
        valid = 1'b0;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string defects;
    string kind;
    string path;
    path = $sformatf("%m");
    stuck_one = '0;
    stuck_zero = '0;
    alias_write = 1'b0;
    if (!$value$plusargs("sram_defect_kind=%s", kind)) begin
      kind = "stuck1";
    end
    if (kind != "stuck1" && kind != "stuck0" && kind != "alias") begin
      $display("BENCH FAIL: unknown +sram_defect_kind=%s", kind);
      $fatal(1, "unknown defect kind");
    end
    // +sram_defect names one macro or a comma-separated list of them
    if ($value$plusargs("sram_defect=%s", defects)) begin
      if (listed(defects, 8 * digit_after(path, "u_part") + digit_after(path, "u_bank"))) begin
        case (kind)
          "stuck1": stuck_one = DEFECT_BIT;   // bit 13 of word 37 reads as 1
          "stuck0": stuck_zero = DEFECT_BIT;  // bit 13 of word 37 reads as 0
          "alias":  alias_write = 1'b1;       // a write to word 37 also lands in word 101
          default:  ;
        endcase
      end
    end
  end

  // READ, OLD DATA ON A SAME-EDGE WRITE
  always @(posedge rclk) begin
    if (ren_in) begin
      if (raddr_in == DEFECT_WORD) begin
        rdata_out <= (memory[raddr_in] | stuck_one) & ~stuck_zero;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // MASKED WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (alias_write && waddr_in == DEFECT_WORD) begin
        memory[ALIAS_WORD] <= (memory[ALIAS_WORD] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
