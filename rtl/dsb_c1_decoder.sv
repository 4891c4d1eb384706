// C1 row decoder
module dsb_c1_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,

  input  logic        q_valid,
  input  logic        q_half,
  input  logic [5:0]  q_row,
  output logic [1:0]  busy,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic        rd_half,
  output logic [5:0]  rd_row,
  output logic [5:0]  rd_word,
  input  logic        rdata_valid,
  input  logic [63:0] rdata,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic        wr_half,
  output logic [5:0]  wr_row,
  output logic [5:0]  wr_word,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_mask,

  output logic        res_valid,
  output logic        res_half,
  output logic [5:0]  res_row,
  output logic        res_ok,
  output logic [3:0]  ev_corrected,
  output logic        ev_failed
);

  localparam int QUEUE_DEPTH = 32;
  localparam int ROOT_DEPTH = 2;
  localparam int ENTRY_DEPTH = 8;
  localparam int READ_LATENCY = 5;
  localparam logic [5:0] LAST_WORD = 6'd59;

  // Queue rows as they land
  logic       queue_push;
  logic       queue_pop;
  logic [6:0] queue_head;
  logic       queue_empty;
  logic       queue_full;

  assign queue_push = q_valid && !queue_full && !clear;

  dsb_c1_fifo #(
    .WIDTH (7),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .test_enable (test_enable),
    .push        (queue_push),
    .push_data   ({q_half, q_row}),
    .pop         (queue_pop),
    .head        (queue_head),
    .empty       (queue_empty),
    .full        (queue_full)
  );

  // Count rows in flight for each half
  logic [1:0][5:0] outstanding_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else if (clear) begin
      outstanding_q <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        outstanding_q[half] <= outstanding_q[half]
                             + 6'(queue_push && (q_half == 1'(half)))
                             - 6'(res_valid && (res_half == 1'(half)));
      end
    end
  end

  assign busy[0] = (outstanding_q[0] != '0);
  assign busy[1] = (outstanding_q[1] != '0);

  // Read sixty words a row, behind any patch read
  logic       reading_q;
  logic [6:0] read_tag_q;
  logic [5:0] read_word_q;
  logic       waiting_q;
  logic [6:0] waiting_tag_q;

  logic       patch_rd_valid;
  logic [5:0] patch_rd_word;
  logic [6:0] patch_tag;
  logic       patch_taken;
  logic       row_taken;
  logic       last_taken;
  logic       waiting_next;
  logic       handoff;
  logic       solver_loaded;
  logic       syndrome_complete;

  assign rd_valid = patch_rd_valid || reading_q;
  assign rd_half = patch_rd_valid ? patch_tag[6] : read_tag_q[6];
  assign rd_row = patch_rd_valid ? patch_tag[5:0] : read_tag_q[5:0];
  assign rd_word = patch_rd_valid ? patch_rd_word : read_word_q;

  assign patch_taken = rd_ready && patch_rd_valid;
  assign row_taken = rd_ready && reading_q && !patch_rd_valid;
  assign last_taken = row_taken && (read_word_q == LAST_WORD);

  // Start a new row only while the solver store is free. The row that has just
  // finished reading is then certain to hand over its syndromes before the first
  // word of the new row overwrites them.
  assign handoff = waiting_q && syndrome_complete && !solver_loaded;
  assign waiting_next = (waiting_q && !handoff) || last_taken;
  assign queue_pop = !clear && !queue_empty && (!reading_q || last_taken) && (!waiting_next || (!solver_loaded && !handoff));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_tag_q <= '0;
      read_word_q <= '0;
      waiting_q <= 1'b0;
      waiting_tag_q <= '0;
    end else if (clear) begin
      reading_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (queue_pop) begin
        reading_q <= 1'b1;
        read_tag_q <= queue_head;
        read_word_q <= '0;
      end else if (last_taken) begin
        reading_q <= 1'b0;
      end else if (row_taken) begin
        read_word_q <= read_word_q + 1'b1;
      end
      waiting_q <= waiting_next;
      if (last_taken) begin
        waiting_tag_q <= read_tag_q;
      end
    end
  end

  // Track each read until its data returns
  logic [READ_LATENCY-1:0] flight_valid_q;
  logic [READ_LATENCY-1:0] flight_patch_q;
  logic                    return_valid;
  logic                    row_return;
  logic                    patch_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid_q <= '0;
      flight_patch_q <= '0;
    end else if (clear) begin
      flight_valid_q <= '0;
      flight_patch_q <= '0;
    end else begin
      flight_valid_q <= {flight_valid_q[READ_LATENCY-2:0], patch_taken || row_taken};
      flight_patch_q <= {flight_patch_q[READ_LATENCY-2:0], patch_taken};
    end
  end

  assign return_valid = flight_valid_q[READ_LATENCY-1];
  assign row_return = return_valid && !flight_patch_q[READ_LATENCY-1];
  assign patch_return = return_valid && flight_patch_q[READ_LATENCY-1];

  // Accumulate syndromes
  logic [1:0][9:0][7:0] syndromes;

  dsb_c1_syndrome u_syndrome (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .test_enable (test_enable),
    .word_valid  (row_return),
    .word_data   (rdata),
    .take        (handoff),
    .complete    (syndrome_complete),
    .syndromes   (syndromes)
  );

  // Solve the key equation
  logic                 solver_valid;
  logic                 solver_take;
  logic [6:0]           solver_tag;
  logic [1:0][5:0][7:0] locator;
  logic [1:0][4:0][7:0] evaluator;
  logic [1:0]           decodable;
  logic [1:0][2:0]      degree;

  dsb_c1_berlekamp u_solver (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (test_enable),
    .load         (handoff),
    .load_tag     (waiting_tag_q),
    .syndromes    (syndromes),
    .loaded       (solver_loaded),
    .result_valid (solver_valid),
    .take         (solver_take),
    .result_tag   (solver_tag),
    .locator      (locator),
    .evaluator    (evaluator),
    .decodable    (decodable),
    .degree       (degree)
  );

  // Search the roots
  logic        search_ready;
  logic        root_valid;
  logic        root_ready;
  logic [24:0] root_data;
  logic        done_valid;
  logic        done_take;
  logic [6:0]  done_tag;
  logic        done_ok;
  logic [3:0]  done_count;

  assign solver_take = solver_valid && search_ready;

  dsb_c1_chien u_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .test_enable (test_enable),
    .load_valid  (solver_valid),
    .load_ready  (search_ready),
    .load_tag    (solver_tag),
    .locator     (locator),
    .evaluator   (evaluator),
    .decodable   (decodable),
    .degree      (degree),
    .root_valid  (root_valid),
    .root_ready  (root_ready),
    .root_data   (root_data),
    .done_valid  (done_valid),
    .done_take   (done_take),
    .done_tag    (done_tag),
    .done_ok     (done_ok),
    .done_count  (done_count)
  );

  // Hold roots for the value unit. The patch unit takes a row only after its
  // search has ended, so the root store, the value unit and the entry store must
  // hold the ten roots that one row can have, or the search stalls for good.
  logic        root_full;
  logic        root_empty;
  logic        root_pop;
  logic [24:0] root_head;

  assign root_ready = !root_full;

  dsb_c1_fifo #(
    .WIDTH (25),
    .DEPTH (ROOT_DEPTH)
  ) u_roots (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .test_enable (test_enable),
    .push        (root_valid && root_ready),
    .push_data   (root_data),
    .pop         (root_pop),
    .head        (root_head),
    .empty       (root_empty),
    .full        (root_full)
  );

  // Compute error values
  logic        entry_push;
  logic        entry_full;
  logic        entry_empty;
  logic        entry_pop;
  logic [16:0] entry_data;
  logic [16:0] entry_head;

  dsb_c1_forney u_values (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .root_valid  (!root_empty),
    .root_data   (root_head),
    .root_pop    (root_pop),
    .entry_valid (entry_push),
    .entry_ready (!entry_full),
    .entry_data  (entry_data)
  );

  dsb_c1_fifo #(
    .WIDTH (17),
    .DEPTH (ENTRY_DEPTH)
  ) u_entries (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .test_enable (test_enable),
    .push        (entry_push && !entry_full),
    .push_data   (entry_data),
    .pop         (entry_pop),
    .head        (entry_head),
    .empty       (entry_empty),
    .full        (entry_full)
  );

  // Patch rows and report them
  logic       patch_res_valid;
  logic [6:0] patch_res_tag;
  logic       patch_res_ok;
  logic [3:0] patch_corrected;
  logic       patch_failed;

  dsb_c1_patch u_patch (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (test_enable),
    .row_valid    (done_valid),
    .row_take     (done_take),
    .row_tag      (done_tag),
    .row_ok       (done_ok),
    .row_count    (done_count),
    .entry_valid  (!entry_empty),
    .entry_data   (entry_head),
    .entry_pop    (entry_pop),
    .tag          (patch_tag),
    .rd_valid     (patch_rd_valid),
    .rd_taken     (patch_taken),
    .rd_word      (patch_rd_word),
    .rdata_valid  (patch_return),
    .rdata        (rdata),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_word      (wr_word),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .res_valid    (patch_res_valid),
    .res_tag      (patch_res_tag),
    .res_ok       (patch_res_ok),
    .ev_corrected (patch_corrected),
    .ev_failed    (patch_failed)
  );

  assign wr_half = patch_tag[6];
  assign wr_row = patch_tag[5:0];

  // Withhold results during clear, since the rows are discarded
  assign res_valid = patch_res_valid && !clear;
  assign res_half = patch_res_tag[6];
  assign res_row = patch_res_tag[5:0];
  assign res_ok = patch_res_ok;
  assign ev_corrected = clear ? 4'd0 : patch_corrected;
  assign ev_failed = patch_failed && !clear;

  // Check the pipeline rules
  assert property (@(posedge clk) disable iff (!rst_n) !(q_valid && queue_full && !clear))
    else $error("dsb_c1_decoder: row queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(last_taken && waiting_q && !handoff))
    else $error("dsb_c1_decoder: row finished reading while the previous one still waits");
  assert property (@(posedge clk) disable iff (!rst_n) !(return_valid && !rdata_valid))
    else $error("dsb_c1_decoder: read data missing five cycles after the read");

endmodule
