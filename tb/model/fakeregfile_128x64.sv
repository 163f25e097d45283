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

  localparam logic [6:0] DEFECT_WORD = 7'd37;

  logic [63:0] memory [128];
  logic [63:0] stuck_one;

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

  initial begin
    int defect;
    string path;
    path = $sformatf("%m");
    stuck_one = '0;
    if ($value$plusargs("sram_defect=%d", defect)) begin
      if (defect == 8 * digit_after(path, "u_part") + digit_after(path, "u_bank")) begin
        stuck_one = 64'h0000_0000_0000_2000;  // bit 13 of word 37 reads as 1
      end
    end
  end

  // READ, OLD DATA ON A SAME-EDGE WRITE
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | ((raddr_in == DEFECT_WORD) ? stuck_one : 64'h0);
    end
  end

  // MASKED WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
