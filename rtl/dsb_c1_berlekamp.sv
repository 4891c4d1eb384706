// C1 key equation solver
module dsb_c1_berlekamp
  import dsb_gf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 test_enable,
  input  logic                 load,
  input  logic [6:0]           load_tag,
  input  logic [1:0][9:0][7:0] syndromes,
  output logic                 loaded,
  output logic                 result_valid,
  input  logic                 take,
  output logic [6:0]           result_tag,
  output logic [1:0][5:0][7:0] locator,
  output logic [1:0][4:0][7:0] evaluator,
  output logic [1:0]           decodable,
  output logic [1:0][2:0]      degree
);

  localparam logic [3:0] LAST_ITERATION = 4'd9;
  localparam logic [3:0] LAST_COEFFICIENT = 4'd4;
  localparam logic [3:0] MAX_LENGTH = 4'd5;

  // Syndrome store and second codeword
  logic             loaded_q;
  logic [6:0]       load_tag_q;
  logic [9:0][7:0]  store_q;
  logic [9:0][7:0]  store_next;
  logic [9:0][7:0]  hold_q;
  logic [9:0][7:0]  first_rotated;
  logic [9:0][7:0]  second_rotated;

  // Iteration state
  logic             running_q;
  logic             codeword_q;
  logic             evaluate_q;
  logic             update_q;
  logic [3:0]       step_q;
  logic [5:0][7:0]  locator_q;
  logic [4:0][7:0]  previous_q;
  logic [7:0]       gamma_q;
  logic [7:0]       delta_q;
  logic [3:0]       length_q;

  // Results
  logic             result_valid_q;
  logic [6:0]       result_tag_q;
  logic [5:0][7:0]  first_locator_q;
  logic [3:0]       first_length_q;
  logic [1:0][4:0][7:0] evaluator_q;

  logic             start;
  logic             advance;
  logic             last_iteration;
  logic             last_coefficient;
  logic             first_done;
  logic             second_done;
  logic             lengthen;
  logic [5:0][7:0]  tap;
  logic [5:0][7:0]  product;
  logic [5:0][7:0]  locator_next;
  logic [7:0]       product_sum;

  assign start = loaded_q && !running_q && !result_valid_q;
  assign advance = running_q && (update_q || evaluate_q);
  assign last_iteration = (step_q == LAST_ITERATION);
  assign last_coefficient = (step_q == LAST_COEFFICIENT);
  assign first_done = running_q && evaluate_q && last_coefficient && !codeword_q;
  assign second_done = running_q && evaluate_q && last_coefficient && codeword_q;
  assign lengthen = (delta_q != 8'h00) && ({length_q, 1'b0} <= {1'b0, step_q});

  // Order the store so that position k holds S(r - k) at iteration r
  for (genvar position = 0; position < 10; position++) begin : g_order
    assign first_rotated[position] = syndromes[0][(10 - position) % 10];
    assign second_rotated[position] = syndromes[1][(10 - position) % 10];
  end

  // Mask the window before S(0)
  assign tap[0] = store_q[0];
  for (genvar index = 1; index < 6; index++) begin : g_tap
    assign tap[index] = (step_q >= 4'(index)) ? store_q[index] : 8'h00;
  end

  // Share six multipliers for discrepancy, evaluator and gamma
  for (genvar index = 0; index < 6; index++) begin : g_product
    assign product[index] = gf_mul(locator_q[index], update_q ? gamma_q : tap[index]);
  end

  assign product_sum = product[0] ^ product[1] ^ product[2] ^ product[3] ^ product[4] ^ product[5];

  // Update the locator
  assign locator_next[0] = product[0];
  for (genvar index = 1; index < 6; index++) begin : g_update
    assign locator_next[index] = product[index] ^ gf_mul(delta_q, previous_q[index - 1]);
  end

  // Load, rotate or switch codeword
  always_comb begin
    if (load) begin
      store_next = first_rotated;
    end else if (first_done) begin
      store_next = hold_q;
    end else begin
      store_next = {store_q[8:0], store_q[9]};
    end
  end

  logic store_clk;
  logic hold_clk;

  dsb_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (load || advance),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  dsb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q <= '0;
    end else begin
      store_q <= store_next;
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= second_rotated;
    end
  end

  // Mark the store in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      load_tag_q <= '0;
    end else if (clear) begin
      loaded_q <= 1'b0;
    end else if (load) begin
      loaded_q <= 1'b1;
      load_tag_q <= load_tag;
    end else if (second_done) begin
      loaded_q <= 1'b0;
    end
  end

  // Run inversionless Berlekamp-Massey, two cycles an iteration, then five
  // evaluator terms. B keeps only five coefficients, because a longer B can only
  // feed a locator longer than five, and such a codeword fails in any case.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      codeword_q <= 1'b0;
      evaluate_q <= 1'b0;
      update_q <= 1'b0;
      step_q <= '0;
      locator_q <= '0;
      previous_q <= '0;
      gamma_q <= '0;
      delta_q <= '0;
      length_q <= '0;
    end else if (clear) begin
      running_q <= 1'b0;
    end else if (start || first_done) begin
      running_q <= 1'b1;
      codeword_q <= first_done;
      evaluate_q <= 1'b0;
      update_q <= 1'b0;
      step_q <= '0;
      locator_q <= {40'h0, 8'h01};
      previous_q <= {32'h0, 8'h01};
      gamma_q <= 8'h01;
      length_q <= '0;
    end else if (second_done) begin
      running_q <= 1'b0;
    end else if (running_q && evaluate_q) begin
      step_q <= step_q + 1'b1;
    end else if (running_q && !update_q) begin
      delta_q <= product_sum;
      update_q <= 1'b1;
    end else if (running_q) begin
      locator_q <= locator_next;
      update_q <= 1'b0;
      step_q <= last_iteration ? '0 : step_q + 1'b1;
      evaluate_q <= last_iteration;
      if (lengthen) begin
        previous_q <= locator_q[4:0];
        length_q <= step_q + 1'b1 - length_q;
        gamma_q <= delta_q;
      end else begin
        previous_q <= {previous_q[3:0], 8'h00};
      end
    end
  end

  // Keep the first locator
  logic first_clk;

  dsb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_done),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_locator_q <= '0;
      first_length_q <= '0;
    end else begin
      first_locator_q <= locator_q;
      first_length_q <= length_q;
    end
  end

  // Shift in evaluator terms, Omega(0) last
  for (genvar codeword = 0; codeword < 2; codeword++) begin : g_evaluator
    logic evaluator_clk;

    dsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (running_q && evaluate_q && (codeword_q == 1'(codeword))),
      .test_enable (test_enable),
      .gated_clk   (evaluator_clk)
    );

    logic [4:0][7:0] coefficient_q;

    always_ff @(posedge evaluator_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient_q <= '0;
      end else begin
        coefficient_q <= {product_sum, coefficient_q[4:1]};
      end
    end

    assign evaluator_q[codeword] = coefficient_q;
  end

  // Hand over the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_tag_q <= '0;
    end else if (clear) begin
      result_valid_q <= 1'b0;
    end else if (second_done) begin
      result_valid_q <= 1'b1;
      result_tag_q <= load_tag_q;
    end else if (take) begin
      result_valid_q <= 1'b0;
    end
  end

  assign loaded = loaded_q;
  assign result_valid = result_valid_q;
  assign result_tag = result_tag_q;
  assign locator[0] = first_locator_q;
  assign locator[1] = locator_q;
  assign evaluator = evaluator_q;
  assign decodable[0] = (first_length_q <= MAX_LENGTH);
  assign decodable[1] = (length_q <= MAX_LENGTH);
  assign degree[0] = first_length_q[2:0];
  assign degree[1] = length_q[2:0];

  assert property (@(posedge clk) disable iff (!rst_n) !(load && loaded_q))
    else $error("dsb_c1_berlekamp: load while the store is in use");

endmodule
