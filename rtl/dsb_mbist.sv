// Memory BIST controller
module dsb_mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              request,
  output logic              dp_stop,
  input  logic              dp_quiet,
  output logic              bist_active,
  output logic              done,
  output logic [15:0]       pass,
  output logic [15:0]       bist_men,
  output logic [15:0]       bist_wen,
  output logic [15:0]       bist_ren,
  output logic [15:0][8:0]  bist_addr,
  output logic [15:0][63:0] bist_din,
  output logic [15:0][63:0] bist_bm,
  input  logic [15:0][63:0] capture_data
);

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    ENTER,
    RUN,
    DRAIN,
    HOLD,
    LEAVE
  } mbist_state_t;

  // Quiet cycles seen before entry, to let the last buffer write reach its macro
  localparam int QUIET_CYCLES = 4;

  mbist_state_t state_q;
  logic         request_sync;
  logic [1:0]   wait_count_q;
  logic         dp_stop_q;
  logic         bist_active_q;
  logic         active_rst_n;
  logic         done_q;
  logic         run_start_q;

  // March position
  logic [2:0] element_q;
  logic [8:0] address_q;
  logic       second_q;
  logic       two_operations;
  logic       descending;
  logic       element_end;
  logic       last_operation;

  // Broadcast operation
  logic       op_valid_q;
  logic       op_write_q;
  logic [8:0] op_address_q;
  logic       op_data_q;

  dsb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Up elements 0, 1, 2 and 5, down elements 3 and 4
  assign two_operations = element_q >= 3'd1 && element_q <= 3'd4;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign element_end = (!two_operations || second_q) && (descending ? address_q == 9'd0 : address_q == 9'd511);
  assign last_operation = element_q == 3'd5 && element_end;

  // Sequence entry, run and exit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_count_q <= '0;
      dp_stop_q <= 1'b0;
      done_q <= 1'b0;
      run_start_q <= 1'b0;
    end else begin
      run_start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request_sync) begin
            state_q <= QUIET;
            wait_count_q <= '0;
            dp_stop_q <= 1'b1;
            done_q <= 1'b0;
          end
        end
        QUIET: begin
          if (!request_sync) begin
            state_q <= LEAVE;
            wait_count_q <= '0;
          end else if (!dp_quiet) begin
            wait_count_q <= '0;
          end else if (wait_count_q == 2'(QUIET_CYCLES - 1)) begin
            state_q <= ENTER;
          end else begin
            wait_count_q <= wait_count_q + 2'd1;
          end
        end
        ENTER: begin
          state_q <= RUN;
          run_start_q <= 1'b1;
        end
        RUN: begin
          if (!request_sync) begin
            state_q <= LEAVE;
            wait_count_q <= '0;
          end else if (last_operation) begin
            state_q <= DRAIN;
            wait_count_q <= '0;
          end
        end
        DRAIN: begin
          if (!request_sync) begin
            state_q <= LEAVE;
            wait_count_q <= '0;
          end else if (wait_count_q == 2'd3) begin
            state_q <= HOLD;
            done_q <= 1'b1;
          end else begin
            wait_count_q <= wait_count_q + 2'd1;
          end
        end
        HOLD: begin
          if (!request_sync) begin
            state_q <= LEAVE;
            wait_count_q <= '0;
          end
        end
        LEAVE: begin
          wait_count_q <= wait_count_q + 2'd1;
          if (wait_count_q == 2'd3) begin
            state_q <= IDLE;
            dp_stop_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Hold BIST-active low in test mode, so that scan never selects the BIST ports
  assign active_rst_n = rst_n && !test_mode;

  // Raise after one idle cycle in ENTER. Clear two cycles after the last
  // operation left the collars, so that no macro is accessed in the cycle
  // before or after the change.
  always_ff @(posedge clk or negedge active_rst_n) begin
    if (!active_rst_n) begin
      bist_active_q <= 1'b0;
    end else if (state_q == ENTER) begin
      bist_active_q <= 1'b1;
    end else if (state_q == LEAVE && wait_count_q == 2'd2) begin
      bist_active_q <= 1'b0;
    end
  end

  // Step through March C-
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
    end else if (state_q != RUN) begin
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
    end else if (two_operations && !second_q) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      if (element_end) begin
        element_q <= element_q + 3'd1;
        address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;
      end else if (descending) begin
        address_q <= address_q - 9'd1;
      end else begin
        address_q <= address_q + 9'd1;
      end
    end
  end

  // Register the operation for broadcast. Writes take data from the element
  // number (w0 in even elements, w1 in odd ones), reads expect its inverse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_write_q <= 1'b0;
      op_address_q <= '0;
      op_data_q <= 1'b0;
    end else begin
      op_valid_q <= state_q == RUN && request_sync;
      op_write_q <= element_q == 3'd0 || second_q;
      op_address_q <= address_q;
      op_data_q <= (element_q == 3'd0 || second_q) ? element_q[0] : !element_q[0];
    end
  end

  // Collars
  for (genvar m = 0; m < 16; m++) begin : g_collar
    dsb_mbist_collar u_collar (
      .clk          (clk),
      .rst_n        (rst_n),
      .op_valid     (op_valid_q),
      .op_write     (op_write_q),
      .op_address   (op_address_q),
      .op_data      (op_data_q),
      .run_start    (run_start_q),
      .capture_data (capture_data[m]),
      .bist_men     (bist_men[m]),
      .bist_wen     (bist_wen[m]),
      .bist_ren     (bist_ren[m]),
      .bist_addr    (bist_addr[m]),
      .bist_din     (bist_din[m]),
      .bist_bm      (bist_bm[m]),
      .pass         (pass[m])
    );
  end

  assign dp_stop = dp_stop_q;
  assign bist_active = bist_active_q;
  assign done = done_q;

endmodule
