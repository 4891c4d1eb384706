// C2 error value divider
module dsb_c2_forney
  import dsb_gf_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 advance,

  input  logic                 in_valid,
  input  logic [7:0]           in_numerator,
  input  logic [7:0]           in_denominator,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 busy,
  output logic                 out_valid,
  output logic [7:0]           out_value,
  output logic [TAG_WIDTH-1:0] out_tag
);

  logic [3:0]                valid_q;
  logic [3:0][TAG_WIDTH-1:0] tag_q;

  // Advance the valid bits and tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
    end else if (clear) begin
      valid_q <= 4'd0;
    end else if (advance) begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else if (advance) begin
      tag_q <= {tag_q[2:0], in_tag};
    end
  end

  // Raise to a power of two as a linear map, so that synthesis builds XORs
  // rather than multipliers
  function automatic logic [7:0] power_of_two(input logic [7:0] value, input int exponent);
    logic [7:0] result;
    logic [7:0] basis;
    result = 8'h00;
    for (int position = 0; position < 8; position++) begin
      basis = gf_alpha_pow(position);
      for (int step = 0; step < exponent; step++) begin
        basis = gf_mul(basis, basis);
      end
      if (value[position]) begin
        result = result ^ basis;
      end
    end
    return result;
  endfunction

  // Take the numerator times a^254 as a product of eight factors, one
  // multiply a stage
  logic [7:0]      numerator_q;
  logic [7:0]      denominator_q;
  logic [3:0][7:0] factor_q;
  logic [1:0][7:0] pair_q;
  logic [7:0]      value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_q <= 8'h00;
      denominator_q <= 8'h00;
      factor_q <= '0;
      pair_q <= '0;
      value_q <= 8'h00;
    end else if (advance) begin
      numerator_q <= in_numerator;
      denominator_q <= in_denominator;
      factor_q[0] <= gf_mul(numerator_q, power_of_two(denominator_q, 1));
      factor_q[1] <= gf_mul(power_of_two(denominator_q, 2), power_of_two(denominator_q, 3));
      factor_q[2] <= gf_mul(power_of_two(denominator_q, 4), power_of_two(denominator_q, 5));
      factor_q[3] <= gf_mul(power_of_two(denominator_q, 6), power_of_two(denominator_q, 7));
      pair_q[0] <= gf_mul(factor_q[0], factor_q[1]);
      pair_q[1] <= gf_mul(factor_q[2], factor_q[3]);
      value_q <= gf_mul(pair_q[0], pair_q[1]);
    end
  end

  assign busy = |valid_q;
  assign out_valid = valid_q[3];
  assign out_value = value_q;
  assign out_tag = tag_q[3];

endmodule
