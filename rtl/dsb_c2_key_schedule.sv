// C2 key equation schedule
module dsb_c2_key_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        load,
  input  logic        skip,
  input  logic        locator_ready,
  input  logic [3:0]  erasures,
  input  logic [3:0]  capacity,
  input  logic        take,
  output logic        free,
  output logic        hold,
  output logic        begin_pass,

  output logic [10:0] term_select,
  output logic [9:0]  syndrome_select,
  output logic        read_evaluator,
  output logic [10:0] write_select,
  output logic [10:0] store_select,
  output logic        write_locator,
  output logic        write_auxiliary,
  output logic        clear_auxiliary,
  output logic        store_second,
  output logic        product_enable,
  output logic        evaluator,
  output logic        pass_end,
  output logic        iteration_end,
  output logic [4:0]  threshold,
  output logic [4:0]  length_base
);

  typedef enum logic [2:0] {
    IDLE,
    LOADED,
    PREPARE,
    ITERATE,
    EVALUATE,
    STORE,
    SETTLE,
    HOLD
  } phase_t;

  phase_t      phase_q;
  logic        skip_q;
  logic [3:0]  round_q;
  logic [3:0]  term_q;
  logic [10:0] term_select_q;
  logic [9:0]  syndrome_select_q;
  logic [3:0]  pass_q;
  logic [10:0] store_select_q;
  logic        second_pending_q;
  logic [10:0] second_select_q;

  // Start the next round at its top term, capped at the capacity
  logic [3:0] next_round;
  logic [3:0] next_first;

  assign next_round = (phase_q == PREPARE) ? (erasures + 4'd1) : (round_q + 4'd1);
  assign next_first = (next_round > capacity) ? capacity : next_round;

  // Evaluate two terms a pass, from the top down
  logic [3:0] first_pass;
  logic [3:0] next_pass;

  assign first_pass = capacity - 4'd1;
  assign next_pass = (pass_q == 4'd2) ? 4'd1 : (pass_q - 4'd2);

  logic working;
  logic last_term;

  assign working = (phase_q == PREPARE) || (phase_q == ITERATE) || (phase_q == EVALUATE);
  assign last_term = (term_q == 4'd0);
  assign begin_pass = (phase_q == LOADED) && locator_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      skip_q <= 1'b0;
      round_q <= 4'd0;
      term_q <= 4'd0;
      term_select_q <= '0;
      syndrome_select_q <= '0;
      pass_q <= 4'd0;
      store_select_q <= '0;
    end else if (clear) begin
      phase_q <= IDLE;
      skip_q <= 1'b0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (load) begin
            phase_q <= LOADED;
            skip_q <= skip;
          end
        end

        LOADED: begin
          if (locator_ready) begin
            if (skip_q) begin
              phase_q <= HOLD;
            end else if (erasures == 4'd10) begin
              phase_q <= EVALUATE;
              pass_q <= first_pass;
              term_q <= first_pass;
              term_select_q <= 11'd1 << first_pass;
              syndrome_select_q <= 10'd1;
              store_select_q <= 11'd1 << first_pass;
            end else begin
              phase_q <= PREPARE;
              round_q <= erasures;
              term_q <= erasures;
              term_select_q <= 11'd1 << erasures;
              syndrome_select_q <= 10'd1;
            end
          end
        end

        PREPARE, ITERATE: begin
          if (!last_term) begin
            term_q <= term_q - 4'd1;
            term_select_q <= term_select_q >> 1;
            syndrome_select_q <= syndrome_select_q << 1;
          end else if ((phase_q == ITERATE) && (round_q == 4'd10)) begin
            phase_q <= EVALUATE;
            pass_q <= first_pass;
            term_q <= first_pass;
            term_select_q <= 11'd1 << first_pass;
            syndrome_select_q <= 10'd1;
            store_select_q <= 11'd1 << first_pass;
          end else begin
            phase_q <= ITERATE;
            round_q <= next_round;
            term_q <= next_first;
            term_select_q <= 11'd1 << next_first;
            syndrome_select_q <= 10'd1 << (next_round - next_first);
          end
        end

        EVALUATE: begin
          if (!last_term) begin
            term_q <= term_q - 4'd1;
            term_select_q <= term_select_q >> 1;
            syndrome_select_q <= syndrome_select_q << 1;
          end else if (pass_q == 4'd1) begin
            phase_q <= STORE;
          end else begin
            pass_q <= next_pass;
            term_q <= next_pass;
            term_select_q <= 11'd1 << next_pass;
            syndrome_select_q <= 10'd1;
            store_select_q <= 11'd1 << next_pass;
          end
        end

        STORE: begin
          phase_q <= SETTLE;
        end

        // Let the lanes finish the last store before the search loads it
        SETTLE: begin
          phase_q <= HOLD;
        end

        HOLD: begin
          if (take && load) begin
            phase_q <= LOADED;
            skip_q <= skip;
          end else if (take) begin
            phase_q <= IDLE;
          end
        end

        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // Store the lower term of a pass in the cycle after it ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending_q <= 1'b0;
      second_select_q <= '0;
    end else if (clear) begin
      second_pending_q <= 1'b0;
    end else begin
      second_pending_q <= (phase_q == EVALUATE) && last_term;
      second_select_q <= store_select_q >> 1;
    end
  end

  // Select the terms that the lanes read this cycle
  assign term_select = working ? term_select_q : '0;
  assign syndrome_select = working ? syndrome_select_q : '0;
  assign read_evaluator = (phase_q == EVALUATE);

  // Pick where the lower evaluator term of a pass goes
  logic [10:0] store_now;

  always_comb begin
    if (second_pending_q) begin
      store_now = second_select_q;
    end else if (phase_q == EVALUATE) begin
      store_now = store_select_q;
    end else begin
      store_now = term_select_q;
    end
  end

  // Drive the lane arithmetic one cycle behind the read of its terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      store_select <= '0;
      write_locator <= 1'b0;
      write_auxiliary <= 1'b0;
      clear_auxiliary <= 1'b0;
      store_second <= 1'b0;
      product_enable <= 1'b0;
      evaluator <= 1'b0;
      pass_end <= 1'b0;
      iteration_end <= 1'b0;
      threshold <= 5'd0;
      length_base <= 5'd0;
    end else if (clear) begin
      write_select <= '0;
      write_locator <= 1'b0;
      write_auxiliary <= 1'b0;
      store_second <= 1'b0;
      product_enable <= 1'b0;
      evaluator <= 1'b0;
      pass_end <= 1'b0;
      iteration_end <= 1'b0;
    end else begin
      write_select <= term_select;
      store_select <= store_now;
      write_locator <= (phase_q == ITERATE);
      write_auxiliary <= (phase_q == ITERATE) || ((phase_q == EVALUATE) && last_term) || second_pending_q;
      clear_auxiliary <= (phase_q == ITERATE) && (term_q == capacity);
      store_second <= second_pending_q;
      product_enable <= (phase_q == PREPARE) || ((phase_q == ITERATE) && (round_q != 4'd10)) || (phase_q == EVALUATE);
      evaluator <= (phase_q == EVALUATE);
      pass_end <= working && last_term;
      iteration_end <= (phase_q == ITERATE) && last_term;
      threshold <= {1'b0, round_q} + {1'b0, erasures} - 5'd1;
      length_base <= {1'b0, round_q} + {1'b0, erasures};
    end
  end

  assign free = (phase_q == IDLE) || ((phase_q == HOLD) && take);
  assign hold = (phase_q == HOLD);

  // Check internal rules
  assert property (@(posedge clk) disable iff (!rst_n) (!load || free))
    else $error("C2 key schedule loaded while busy");
  assert property (@(posedge clk) disable iff (!rst_n) (!working || ((term_select_q != 11'd0) && ((term_select_q & (term_select_q - 11'd1)) == 11'd0) && (erasures <= 4'd10))))
    else $error("C2 key schedule lost its term");
  assert property (@(posedge clk) disable iff (!rst_n) (!second_pending_q || !((phase_q == EVALUATE) && last_term)))
    else $error("C2 key schedule stored two evaluator terms at once");

endmodule
