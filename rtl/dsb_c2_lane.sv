// C2 column lane
module dsb_c2_lane
  import dsb_gf_pkg::*;
#(
  parameter bit KEEP_BYTES = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,

  input  logic             syndrome_valid,
  input  logic             syndrome_first,
  input  logic [7:0]       syndrome_byte,
  output logic             syndrome_nonzero,

  input  logic             key_load,
  input  logic             key_begin,
  input  logic [10:0][7:0] key_locator,
  input  logic [3:0]       key_erasures,
  input  logic [3:0]       key_capacity,
  input  logic [10:0]      key_term_select,
  input  logic [9:0]       key_syndrome_select,
  input  logic             key_read_evaluator,
  input  logic [10:0]      key_write_select,
  input  logic [10:0]      key_store_select,
  input  logic             key_write_locator,
  input  logic             key_write_auxiliary,
  input  logic             key_clear_auxiliary,
  input  logic             key_store_second,
  input  logic             key_product_enable,
  input  logic             key_evaluator,
  input  logic             key_pass_end,
  input  logic             key_iteration_end,
  input  logic [4:0]       key_threshold,
  input  logic [4:0]       key_length_base,

  input  logic             search_load,
  input  logic             search_step,
  input  logic [5:0]       search_index,
  input  logic [6:0]       search_left,
  input  logic             search_erased,
  input  logic [2:0]       bank_write_select,
  input  logic [2:0]       bank_read_select,
  output logic             search_ok,
  output logic             search_decided,
  output logic [3:0]       search_pushed,

  input  logic             queue_pop,
  output logic             queue_blocked,
  output logic             queue_valid,
  output logic [5:0]       queue_index,
  output logic [5:0]       queue_next_index,
  output logic [7:0]       queue_numerator,
  output logic [7:0]       queue_denominator,
  output logic [7:0]       queue_byte
);

  localparam int QUEUE_DEPTH = 10;
  localparam int ENTRY_WIDTH = KEEP_BYTES ? 30 : 22;

  // Accumulate syndromes, one row a byte
  logic            syndrome_clk;
  logic [9:0][7:0] syndrome_q;

  dsb_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (syndrome_valid),
    .test_enable (test_enable),
    .gated_clk   (syndrome_clk)
  );

  for (genvar power = 0; power < 10; power++) begin : g_syndrome
    localparam logic [7:0] STEP = gf_alpha_pow(power);

    always_ff @(posedge syndrome_clk or negedge rst_n) begin
      if (!rst_n) begin
        syndrome_q[power] <= 8'h00;
      end else if (syndrome_first) begin
        syndrome_q[power] <= syndrome_byte;
      end else begin
        syndrome_q[power] <= gf_mul(syndrome_q[power], STEP) ^ syndrome_byte;
      end
    end
  end

  assign syndrome_nonzero = |syndrome_q;

  // Scale the syndromes when the search runs upwards
  logic [9:0][7:0] key_syndrome;

  for (genvar power = 0; power < 10; power++) begin : g_key_syndrome
    localparam logic [7:0] SCALE = gf_alpha_pow(-63 * power);

    if (KEEP_BYTES) begin : g_scaled
      assign key_syndrome[power] = gf_mul(syndrome_q[power], SCALE);
    end else begin : g_plain
      assign key_syndrome[power] = syndrome_q[power];
    end
  end

  // Hold the key equation state
  logic [9:0][7:0]  key_syndrome_q;
  logic [10:0][7:0] locator_q;
  logic [10:0][7:0] auxiliary_q;
  logic [7:0]       scale_q;
  logic [7:0]       discrepancy_q;
  logic [7:0]       sum_q;
  logic [7:0]       second_sum_q;
  logic [4:0]       length_q;
  logic             overflow_q;

  // Read the terms one cycle ahead of their update. A pass walks down the
  // terms, so no term is read in the cycle that writes it.
  logic [7:0] term_read;
  logic [7:0] previous_read;
  logic [7:0] syndrome_read;
  logic [7:0] term_q;
  logic [7:0] previous_q;
  logic [7:0] term_syndrome_q;

  always_comb begin
    term_read = 8'h00;
    previous_read = 8'h00;
    syndrome_read = 8'h00;
    for (int index = 0; index < 11; index++) begin
      term_read = term_read | ({8{key_term_select[index]}} & locator_q[index]);
    end
    for (int index = 0; index < 10; index++) begin
      previous_read = previous_read | ({8{key_term_select[index + 1]}} & auxiliary_q[index]);
      syndrome_read = syndrome_read | ({8{key_syndrome_select[index]}} & key_syndrome_q[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_q <= 8'h00;
      previous_q <= 8'h00;
      term_syndrome_q <= 8'h00;
    end else begin
      term_q <= term_read;
      previous_q <= key_read_evaluator ? term_read : previous_read;
      term_syndrome_q <= syndrome_read;
    end
  end

  // Update one locator term and accumulate one product. The evaluator
  // takes its two products from the same multipliers, with the syndrome of
  // this term in scale_q and that of the term before in discrepancy_q, so
  // that its sums stay one multiply deep.
  logic [7:0] scaled_term;
  logic [7:0] shifted_term;
  logic [7:0] updated_term;
  logic [7:0] product;
  logic [7:0] sum_next;
  logic       change;
  logic [4:0] length_next;
  logic [7:0] auxiliary_data;

  assign scaled_term = gf_mul(scale_q, term_q);
  assign shifted_term = gf_mul(discrepancy_q, previous_q);
  assign updated_term = scaled_term ^ shifted_term;
  assign product = gf_mul(updated_term, term_syndrome_q);
  assign change = (discrepancy_q != 8'h00) && ({length_q, 1'b0} <= {1'b0, key_threshold});
  assign length_next = key_length_base - length_q;

  always_comb begin
    if (key_evaluator) begin
      sum_next = sum_q ^ scaled_term;
    end else if (key_product_enable) begin
      sum_next = sum_q ^ product;
    end else begin
      sum_next = sum_q;
    end
  end

  always_comb begin
    if (key_store_second) begin
      auxiliary_data = second_sum_q;
    end else if (key_evaluator) begin
      auxiliary_data = sum_next;
    end else if (key_clear_auxiliary) begin
      auxiliary_data = 8'h00;
    end else if (change) begin
      auxiliary_data = term_q;
    end else begin
      auxiliary_data = previous_q;
    end
  end

  logic key_syndrome_clk;

  dsb_clock_gate u_key_syndrome_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (test_enable),
    .gated_clk   (key_syndrome_clk)
  );

  always_ff @(posedge key_syndrome_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_syndrome_q <= '0;
    end else begin
      key_syndrome_q <= key_syndrome;
    end
  end

  // Keep each locator and auxiliary term behind its own clock gate
  for (genvar index = 0; index < 11; index++) begin : g_term
    logic       locator_clk;
    logic       auxiliary_clk;
    logic [7:0] locator_term_q;
    logic [7:0] auxiliary_term_q;

    dsb_clock_gate u_locator_gate (
      .clk         (clk),
      .enable      (key_begin | (key_write_locator & key_write_select[index])),
      .test_enable (test_enable),
      .gated_clk   (locator_clk)
    );

    always_ff @(posedge locator_clk or negedge rst_n) begin
      if (!rst_n) begin
        locator_term_q <= 8'h00;
      end else if (key_begin) begin
        locator_term_q <= key_locator[index];
      end else begin
        locator_term_q <= updated_term;
      end
    end

    dsb_clock_gate u_auxiliary_gate (
      .clk         (clk),
      .enable      (key_begin | (key_write_auxiliary & key_store_select[index])),
      .test_enable (test_enable),
      .gated_clk   (auxiliary_clk)
    );

    always_ff @(posedge auxiliary_clk or negedge rst_n) begin
      if (!rst_n) begin
        auxiliary_term_q <= 8'h00;
      end else if (key_begin) begin
        auxiliary_term_q <= key_locator[index];
      end else begin
        auxiliary_term_q <= auxiliary_data;
      end
    end

    assign locator_q[index] = locator_term_q;
    assign auxiliary_q[index] = auxiliary_term_q;
  end

  // Sum the lower evaluator term of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_sum_q <= 8'h00;
    end else if (key_evaluator && !key_store_second) begin
      second_sum_q <= second_sum_q ^ shifted_term;
    end else begin
      second_sum_q <= 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_q <= 8'h01;
      discrepancy_q <= 8'h00;
      sum_q <= 8'h00;
      length_q <= 5'd0;
      overflow_q <= 1'b0;
    end else if (key_begin) begin
      scale_q <= 8'h01;
      discrepancy_q <= 8'h00;
      sum_q <= 8'h00;
      length_q <= {1'b0, key_erasures};
      overflow_q <= 1'b0;
    end else begin
      if (key_pass_end) begin
        sum_q <= 8'h00;
      end else begin
        sum_q <= sum_next;
      end
      // The last round sums no product, which leaves discrepancy_q at zero
      // for the top term of the first evaluator pass
      if (key_evaluator) begin
        discrepancy_q <= key_pass_end ? 8'h00 : scale_q;
      end else if (key_pass_end) begin
        discrepancy_q <= sum_next;
      end
      if (key_read_evaluator) begin
        scale_q <= syndrome_read;
      end else if (key_iteration_end && change) begin
        scale_q <= discrepancy_q;
      end
      if (key_iteration_end && change) begin
        length_q <= length_next;
      end
      if (key_iteration_end && change && (length_next > {1'b0, key_capacity})) begin
        overflow_q <= 1'b1;
      end
    end
  end

  // Step the Chien search one row at a time
  logic             search_clk;
  logic [10:0][7:0] search_locator_q;
  logic [9:0][7:0]  search_evaluator_q;

  dsb_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_load | search_step),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  for (genvar power = 0; power < 11; power++) begin : g_search_locator
    localparam logic [7:0] STEP = gf_alpha_pow(KEEP_BYTES ? power : -power);

    always_ff @(posedge search_clk or negedge rst_n) begin
      if (!rst_n) begin
        search_locator_q[power] <= 8'h00;
      end else if (search_load) begin
        search_locator_q[power] <= locator_q[power];
      end else begin
        search_locator_q[power] <= gf_mul(search_locator_q[power], STEP);
      end
    end
  end

  for (genvar power = 0; power < 10; power++) begin : g_search_evaluator
    localparam logic [7:0] STEP = gf_alpha_pow(KEEP_BYTES ? power : -power);

    always_ff @(posedge search_clk or negedge rst_n) begin
      if (!rst_n) begin
        search_evaluator_q[power] <= 8'h00;
      end else if (search_load) begin
        search_evaluator_q[power] <= auxiliary_q[power];
      end else begin
        search_evaluator_q[power] <= gf_mul(search_evaluator_q[power], STEP);
      end
    end
  end

  // Evaluate the locator and the evaluator at this row
  logic [7:0] even_sum;
  logic [7:0] odd_sum;
  logic [7:0] evaluator_sum;
  logic       root;
  logic       candidate;
  logic       push;

  always_comb begin
    even_sum = 8'h00;
    odd_sum = 8'h00;
    evaluator_sum = 8'h00;
    for (int power = 0; power < 11; power = power + 2) begin
      even_sum = even_sum ^ search_locator_q[power];
    end
    for (int power = 1; power < 11; power = power + 2) begin
      odd_sum = odd_sum ^ search_locator_q[power];
    end
    for (int power = 0; power < 10; power++) begin
      evaluator_sum = evaluator_sum ^ search_evaluator_q[power];
    end
  end

  logic [3:0] root_count_q;
  logic [3:0] pushed_q;
  logic [4:0] search_length_q;
  logic       search_overflow_q;

  // Queue every root of an erased row, since its byte is written even when
  // the value is zero
  assign root = (even_sum == odd_sum);
  assign candidate = root && ((evaluator_sum != 8'h00) || search_erased) && !search_decided;
  assign push = search_step && candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count_q <= 4'd0;
      pushed_q <= 4'd0;
      search_length_q <= 5'd0;
      search_overflow_q <= 1'b0;
    end else if (search_load) begin
      root_count_q <= 4'd0;
      pushed_q <= 4'd0;
      search_length_q <= length_q;
      search_overflow_q <= overflow_q;
    end else if (search_step) begin
      root_count_q <= root_count_q + {3'd0, root};
      pushed_q <= pushed_q + {3'd0, push};
    end
  end

  // Decide once every root is found or too few rows are left. The verdict
  // is registered, as it is read only after the search has stopped.
  logic [4:0] missing;
  logic       ok_q;

  assign missing = search_length_q - {1'b0, root_count_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ok_q <= 1'b0;
    end else begin
      ok_q <= !search_overflow_q && (missing == 5'd0);
    end
  end

  assign search_ok = ok_q;
  assign search_decided = search_overflow_q || (missing == 5'd0) || ({2'd0, missing} > search_left);
  assign search_pushed = pushed_q;

  // Keep the received bytes, one bank for each group between reading and search
  if (KEEP_BYTES) begin : g_bank
    logic [2:0][7:0] bank_head;
    logic [7:0]      bank_byte;

    for (genvar bank = 0; bank < 3; bank++) begin : g_copy
      logic             bank_clk;
      logic [63:0][7:0] bytes_q;

      dsb_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      ((bank_write_select[bank] & syndrome_valid) | (bank_read_select[bank] & search_step)),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          bytes_q <= '0;
        end else begin
          bytes_q <= {syndrome_byte, bytes_q[63:1]};
        end
      end

      assign bank_head[bank] = {8{bank_read_select[bank]}} & bytes_q[0];
    end

    assign bank_byte = bank_head[0] | bank_head[1] | bank_head[2];
  end

  // Queue the roots, head at entry 0
  logic                                      queue_full;
  logic [3:0]                                count_q;
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0]   entry_q;
  logic [ENTRY_WIDTH-1:0]                    entry_in;
  logic [3:0]                                write_slot;

  if (KEEP_BYTES) begin : g_entry_byte
    assign entry_in = {g_bank.bank_byte, evaluator_sum, odd_sum, search_index};
    assign queue_byte = entry_q[0][29:22];
  end else begin : g_entry_plain
    assign entry_in = {evaluator_sum, odd_sum, search_index};
    assign queue_byte = 8'h00;
  end

  assign write_slot = queue_pop ? (count_q - 4'd1) : count_q;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic                   slot_clk;
    logic                   write_here;
    logic [ENTRY_WIDTH-1:0] slot_data;
    logic [ENTRY_WIDTH-1:0] slot_q;

    assign write_here = push && (write_slot == slot);

    dsb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (queue_pop | write_here),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    if (slot == QUEUE_DEPTH - 1) begin : g_last
      assign slot_data = entry_in;
    end else begin : g_inner
      assign slot_data = write_here ? entry_in : entry_q[slot + 1];
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= slot_data;
      end
    end

    assign entry_q[slot] = slot_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 4'd0;
    end else if (clear) begin
      count_q <= 4'd0;
    end else begin
      count_q <= count_q + {3'd0, push} - {3'd0, queue_pop};
    end
  end

  // Hold the search only when a root meets a full queue
  assign queue_full = (count_q == 4'(QUEUE_DEPTH));
  assign queue_blocked = queue_full && candidate;
  assign queue_valid = (count_q != 4'd0);
  assign queue_index = entry_q[0][5:0];
  assign queue_next_index = entry_q[1][5:0];
  assign queue_denominator = entry_q[0][13:6];
  assign queue_numerator = entry_q[0][21:14];

  // Check internal rules
  assert property (@(posedge clk) disable iff (!rst_n) (!push || !queue_full))
    else $error("C2 lane pushed into a full root queue");
  assert property (@(posedge clk) disable iff (!rst_n) (!queue_pop || queue_valid))
    else $error("C2 lane popped an empty root queue");
  assert property (@(posedge clk) disable iff (!rst_n) (root_count_q <= 4'd10))
    else $error("C2 lane found more than ten roots");
  assert property (@(posedge clk) disable iff (!rst_n) (!syndrome_valid || ((bank_write_select & bank_read_select) == 3'b000)))
    else $error("C2 lane wrote the bank under search");

endmodule
