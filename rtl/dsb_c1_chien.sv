// C1 Chien search
module dsb_c1_chien
  import dsb_gf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 test_enable,
  input  logic                 load_valid,
  output logic                 load_ready,
  input  logic [6:0]           load_tag,
  input  logic [1:0][5:0][7:0] locator,
  input  logic [1:0][4:0][7:0] evaluator,
  input  logic [1:0]           decodable,
  input  logic [1:0][2:0]      degree,
  output logic                 root_valid,
  input  logic                 root_ready,
  output logic [24:0]          root_data,
  output logic                 done_valid,
  input  logic                 done_take,
  output logic [6:0]           done_tag,
  output logic                 done_ok,
  output logic [3:0]           done_count
);

  localparam logic [5:0] LAST_STEP = 6'd59;

  logic                  searching_q;
  logic [5:0]            step_q;
  logic [7:0]            emitted_q;
  logic [6:0]            tag_q;
  logic [1:0]            candidate_q;
  logic [1:0][2:0]       degree_q;
  logic [1:0][2:0]       found_q;
  logic [1:0][2:0]       found_next;
  logic [3:0]            pushed_q;
  logic [1:0][5:0][7:0]  locator_q;
  logic [1:0][4:0][7:0]  evaluator_q;
  logic [1:0][5:0][7:0]  locator_rotated;
  logic [1:0][4:0][7:0]  evaluator_rotated;

  logic                  done_valid_q;
  logic [6:0]            done_tag_q;
  logic                  done_ok_q;
  logic [3:0]            done_count_q;

  logic                  load;
  logic                  last_step;
  logic                  finish_ready;
  logic                  pushed;
  logic                  advance;
  logic [7:0]            roots;
  logic [7:0]            pending;
  logic [7:0]            selected;
  logic [7:0]            remaining;
  logic [2:0]            selected_byte;
  logic [7:0][7:0]       lane_value;
  logic [7:0][7:0]       lane_odd;
  logic [7:0]            root_value;
  logic [7:0]            root_odd;

  assign load_ready = !searching_q;
  assign load = load_valid && !searching_q;

  // Evaluate word 59 - step, where position 4w + q sits at x = alpha^-(4 step + 3 - q)
  for (genvar codeword = 0; codeword < 2; codeword++) begin : g_codeword
    for (genvar offset = 0; offset < 4; offset++) begin : g_offset
      localparam logic [7:0] POWER1 = gf_alpha_pow(-offset);
      localparam logic [7:0] POWER2 = gf_alpha_pow(-2 * offset);
      localparam logic [7:0] POWER3 = gf_alpha_pow(-3 * offset);
      localparam logic [7:0] POWER4 = gf_alpha_pow(-4 * offset);
      localparam logic [7:0] POWER5 = gf_alpha_pow(-5 * offset);
      localparam int LANE = 2 * (3 - offset) + codeword;

      logic [7:0] even_part;
      logic [7:0] odd_part;

      assign even_part = locator_q[codeword][0]
                       ^ gf_mul(locator_q[codeword][2], POWER2)
                       ^ gf_mul(locator_q[codeword][4], POWER4);
      assign odd_part = gf_mul(locator_q[codeword][1], POWER1)
                      ^ gf_mul(locator_q[codeword][3], POWER3)
                      ^ gf_mul(locator_q[codeword][5], POWER5);
      assign roots[LANE] = candidate_q[codeword] && (even_part == odd_part);
      assign lane_odd[LANE] = odd_part;
      assign lane_value[LANE] = evaluator_q[codeword][0]
                              ^ gf_mul(evaluator_q[codeword][1], POWER1)
                              ^ gf_mul(evaluator_q[codeword][2], POWER2)
                              ^ gf_mul(evaluator_q[codeword][3], POWER3)
                              ^ gf_mul(evaluator_q[codeword][4], POWER4);
    end

    // Step to the next word down
    for (genvar index = 0; index < 6; index++) begin : g_locator_step
      localparam logic [7:0] STEP_POWER = gf_alpha_pow(-4 * index);
      assign locator_rotated[codeword][index] = gf_mul(locator_q[codeword][index], STEP_POWER);
    end

    for (genvar index = 0; index < 5; index++) begin : g_evaluator_step
      localparam logic [7:0] STEP_POWER = gf_alpha_pow(-4 * index);
      assign evaluator_rotated[codeword][index] = gf_mul(evaluator_q[codeword][index], STEP_POWER);
    end
  end

  // Emit roots one a cycle, lowest byte first
  assign pending = searching_q ? (roots & ~emitted_q) : 8'h00;
  assign selected = pending & (~pending + 8'h01);
  assign root_valid = (pending != 8'h00);
  assign pushed = root_valid && root_ready;
  assign remaining = pushed ? (pending & ~selected) : pending;
  assign last_step = (step_q == LAST_STEP);
  assign finish_ready = !done_valid_q || done_take;
  assign advance = searching_q && (remaining == 8'h00) && (!last_step || finish_ready);

  always_comb begin
    selected_byte = 3'd0;
    root_value = 8'h00;
    root_odd = 8'h00;
    for (int lane = 0; lane < 8; lane++) begin
      if (selected[lane]) begin
        selected_byte = 3'(lane);
        root_value = lane_value[lane];
        root_odd = lane_odd[lane];
      end
    end
  end

  assign root_data = {LAST_STEP - step_q, selected_byte, root_value, root_odd};

  // Count roots per codeword
  always_comb begin
    found_next = found_q;
    if (pushed && !selected_byte[0]) begin
      found_next[0] = found_q[0] + 1'b1;
    end
    if (pushed && selected_byte[0]) begin
      found_next[1] = found_q[1] + 1'b1;
    end
  end

  // Load or step the polynomials
  logic polynomial_clk;

  dsb_clock_gate u_polynomial_gate (
    .clk         (clk),
    .enable      (load || advance),
    .test_enable (test_enable),
    .gated_clk   (polynomial_clk)
  );

  always_ff @(posedge polynomial_clk or negedge rst_n) begin
    if (!rst_n) begin
      locator_q <= '0;
      evaluator_q <= '0;
      candidate_q <= '0;
      degree_q <= '0;
      tag_q <= '0;
    end else if (load) begin
      locator_q <= locator;
      evaluator_q <= evaluator;
      candidate_q <= decodable;
      degree_q <= degree;
      tag_q <= load_tag;
    end else begin
      locator_q <= locator_rotated;
      evaluator_q <= evaluator_rotated;
    end
  end

  // Track the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching_q <= 1'b0;
      step_q <= '0;
      emitted_q <= '0;
      found_q <= '0;
      pushed_q <= '0;
    end else if (clear) begin
      searching_q <= 1'b0;
    end else if (load) begin
      searching_q <= 1'b1;
      step_q <= '0;
      emitted_q <= '0;
      found_q <= '0;
      pushed_q <= '0;
    end else if (searching_q) begin
      found_q <= found_next;
      pushed_q <= pushed_q + 4'(pushed);
      if (advance) begin
        emitted_q <= '0;
        step_q <= step_q + 1'b1;
        searching_q <= !last_step;
      end else if (pushed) begin
        emitted_q <= emitted_q | selected;
      end
    end
  end

  // Require exactly L roots in both codewords
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      done_tag_q <= '0;
      done_ok_q <= 1'b0;
      done_count_q <= '0;
    end else if (clear) begin
      done_valid_q <= 1'b0;
    end else if (advance && last_step) begin
      done_valid_q <= 1'b1;
      done_tag_q <= tag_q;
      done_ok_q <= (candidate_q == 2'b11) && (found_next[0] == degree_q[0]) && (found_next[1] == degree_q[1]);
      done_count_q <= pushed_q + 4'(pushed);
    end else if (done_take) begin
      done_valid_q <= 1'b0;
    end
  end

  assign done_valid = done_valid_q;
  assign done_tag = done_tag_q;
  assign done_ok = done_ok_q;
  assign done_count = done_count_q;

endmodule
