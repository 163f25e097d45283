// One beat byte multiplied by the four parity coefficients in GF(2^8).
module ecr_gf_column (
  input  logic [7:0]  data,
  input  logic [31:0] coef,
  output logic [31:0] product
);

  // MULTIPLY BY X MODULO 0x11D
  function automatic logic [7:0] times_x(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  // SHARED POWERS, FOUR PRODUCTS
  always_comb begin
    logic [7:0] power;
    product = '0;
    power = data;
    for (int i = 0; i < 8; i++) begin
      for (int parity = 0; parity < 4; parity++) begin
        if (coef[8 * parity + i]) begin
          product[8 * parity +: 8] = product[8 * parity +: 8] ^ power;
        end
      end
      power = times_x(power);
    end
  end

endmodule
