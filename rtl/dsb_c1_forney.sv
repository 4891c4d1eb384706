// C1 error values
module dsb_c1_forney
  import dsb_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        root_valid,
  input  logic [24:0] root_data,
  output logic        root_pop,
  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [16:0] entry_data
);

  localparam logic [1:0] LAST_STEP = 2'd3;

  logic        busy_q;
  logic [1:0]  step_q;
  logic [8:0]  position_q;
  logic [7:0]  value_q;
  logic [7:0]  divisor_q;
  logic [7:0]  power_q;
  logic [7:0]  half_power;
  logic [7:0]  power_next;
  logic [7:0]  error_value;
  logic        final_step;
  logic        release_root;

  // Raise the divisor to a^127, two steps a cycle
  assign half_power = gf_mul(gf_square(power_q), divisor_q);
  assign power_next = gf_mul(gf_square(half_power), divisor_q);

  // Divide by the odd part of the locator. Since x Lambda'(x) is that odd part,
  // Omega(x) / Lambda_odd(x) equals X Omega(X^-1) / Lambda'(X^-1).
  assign error_value = gf_mul(gf_square(power_q), value_q);

  assign final_step = busy_q && (step_q == LAST_STEP);
  assign entry_valid = final_step;
  assign entry_data = {position_q, error_value};
  assign release_root = !busy_q || (final_step && entry_ready);
  assign root_pop = release_root && root_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
      position_q <= '0;
      value_q <= '0;
      divisor_q <= '0;
      power_q <= '0;
    end else if (clear) begin
      busy_q <= 1'b0;
    end else if (root_pop) begin
      busy_q <= 1'b1;
      step_q <= '0;
      position_q <= root_data[24:16];
      value_q <= root_data[15:8];
      divisor_q <= root_data[7:0];
      power_q <= root_data[7:0];
    end else if (release_root) begin
      busy_q <= 1'b0;
    end else if (busy_q && !final_step) begin
      step_q <= step_q + 1'b1;
      power_q <= power_next;
    end
  end

endmodule
