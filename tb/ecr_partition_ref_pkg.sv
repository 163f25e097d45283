package ecr_partition_ref_pkg;

  // GF(2^8) MOD 0x11D
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(input logic [7:0] base, input int exponent);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < exponent; i++)
      result = gf_mul(result, base);
    return result;
  endfunction

  // LINE PRODUCTS
  function automatic logic [127:0] gf_mul_line(input logic [7:0] coef, input logic [127:0] data);
    logic [127:0] line;
    for (int i = 0; i < 16; i++)
      line[8*i +: 8] = gf_mul(coef, data[8*i +: 8]);
    return line;
  endfunction

  // Parity p of the result is in bits 128p+127:128p, as the drain beats carry it.
  function automatic logic [511:0] lane_products(input logic [31:0] coef, input logic [127:0] data);
    logic [511:0] lines;
    for (int p = 0; p < 4; p++)
      lines[128*p +: 128] = gf_mul_line(coef[8*p +: 8], data);
    return lines;
  endfunction

  // RESET COEFFICIENTS
  localparam logic [31:0] COEF_RESET [12] = '{
    32'h01010101, 32'h08040201, 32'h40100401, 32'h3A400801,
    32'hCD1D1001, 32'h26742001, 32'h2DCD4001, 32'h75138001,
    32'h8F4C1D01, 32'h0C2D3A01, 32'h60B47401, 32'h27EAE801
  };

  // The reset table is alpha^(s*p), so it checks gf_mul against values typed in from the interface.
  function automatic int self_check_errors();
    int errors;
    errors = 0;
    for (int s = 0; s < 12; s++)
      for (int p = 0; p < 4; p++)
        if (gf_power(8'h02, s * p) != COEF_RESET[s][8*p +: 8])
          errors++;
    if (gf_mul(8'h80, 8'h02) != 8'h1D)
      errors++;
    if (gf_mul(8'h53, 8'hCA) != 8'h8F)
      errors++;
    return errors;
  endfunction

endpackage
