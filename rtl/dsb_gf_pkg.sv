// GF(256) arithmetic
package dsb_gf_pkg;

  // Field polynomial x^8 + x^4 + x^3 + x^2 + 1, primitive element alpha = 2
  localparam logic [8:0] GF_POLY = 9'h11d;

  // Multiply two field elements
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY[7:0] : 8'h00);
    end
    return product;
  endfunction

  // Square, a linear map
  function automatic logic [7:0] gf_square(input logic [7:0] a);
    return gf_mul(a, a);
  endfunction

  // Power of alpha, for constants at elaboration
  function automatic logic [7:0] gf_alpha_pow(input int exponent);
    logic [7:0] value;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    value = 8'h01;
    for (int step = 0; step < reduced; step++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // Inverse, first stage: a^6, a^24, a^96 and a^128 (one multiply deep)
  function automatic logic [31:0] gf_inv_stage1(input logic [7:0] a);
    logic [7:0] power2;
    logic [7:0] power4;
    logic [7:0] power8;
    logic [7:0] power16;
    logic [7:0] power32;
    logic [7:0] power64;
    logic [7:0] power128;
    power2 = gf_square(a);
    power4 = gf_square(power2);
    power8 = gf_square(power4);
    power16 = gf_square(power8);
    power32 = gf_square(power16);
    power64 = gf_square(power32);
    power128 = gf_square(power64);
    return {gf_mul(power2, power4), gf_mul(power8, power16), gf_mul(power32, power64), power128};
  endfunction

  // Inverse, second stage: a^254 from the first stage (two multiplies deep)
  function automatic logic [7:0] gf_inv_stage2(input logic [31:0] partial);
    logic [7:0] power30;
    logic [7:0] power224;
    power30 = gf_mul(partial[31:24], partial[23:16]);
    power224 = gf_mul(partial[15:8], partial[7:0]);
    return gf_mul(power30, power224);
  endfunction

endpackage
