// C2 column decoder
module dsb_c2_decoder #(
  parameter int C2_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         test_enable,

  input  logic         start,
  input  logic         half,
  input  logic [63:0]  erasures,
  output logic         done,
  output logic [479:0] column_fail,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic         rd_half,
  output logic [5:0]   rd_row,
  output logic [5:0]   rd_word,
  input  logic         rdata_valid,
  input  logic [63:0]  rdata,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_half,
  output logic [5:0]   wr_row,
  output logic [5:0]   wr_word,
  output logic [63:0]  wr_data,
  output logic [7:0]   wr_mask,

  output logic [6:0]   ev_corrected,
  output logic [3:0]   ev_failed
);

  localparam int LANES = C2_LANES;
  localparam bit KEEP_BYTES = (LANES == 4);
  localparam int GROUPS = 480 / LANES;
  localparam int QUEUE_DEPTH = KEEP_BYTES ? 2 : 4;
  localparam int TAG_WIDTH = 25;
  localparam logic [6:0] GROUP_COUNT = 7'(GROUPS);

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_SYNDROME = 2'd1;
  localparam logic [1:0] TAG_PATCH = 2'd2;
  localparam logic [1:0] TAG_DISCARD = 2'd3;

  logic restart;

  assign restart = clear | start;

  // Track the sweep
  logic       sweep_q;
  logic       half_q;
  logic       fail_all_q;
  logic [6:0] fail_group_q;
  logic       finish;
  logic       done_q;

  logic             locator_ready;
  logic [3:0]       erasure_count;
  logic [10:0][7:0] locator_terms;
  logic             locator_usable;
  logic [3:0]       capacity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= 1'b0;
      half_q <= 1'b0;
      fail_all_q <= 1'b0;
      fail_group_q <= 7'd0;
      done_q <= 1'b0;
    end else if (clear) begin
      sweep_q <= 1'b0;
      fail_all_q <= 1'b0;
      fail_group_q <= 7'd0;
      done_q <= 1'b0;
    end else if (start) begin
      sweep_q <= 1'b1;
      half_q <= half;
      fail_all_q <= 1'b0;
      fail_group_q <= 7'd0;
      done_q <= 1'b0;
    end else begin
      done_q <= finish;
      if (finish) begin
        sweep_q <= 1'b0;
      end
      if (sweep_q && locator_ready && (erasure_count > 4'd10)) begin
        fail_all_q <= 1'b1;
      end
      if (fail_all_q && (fail_group_q != GROUP_COUNT)) begin
        fail_group_q <= fail_group_q + 7'd1;
      end
    end
  end

  assign done = done_q;

  // Locate the erasures once for every lane
  dsb_c2_erasure_locator #(
    .UPWARD (KEEP_BYTES)
  ) u_locator (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .start    (start),
    .erasures (erasures),
    .ready    (locator_ready),
    .count    (erasure_count),
    .locator  (locator_terms)
  );

  assign locator_usable = locator_ready && (erasure_count <= 4'd10);
  assign capacity = 4'd5 + {1'b0, erasure_count[3:1]};

  // Tag each read to meet its data 5 cycles later
  logic [4:0][1:0] tag_q;
  logic [1:0]      tag_in;
  logic [1:0]      return_tag;
  logic            syndrome_data;
  logic            patch_data;
  logic            syndrome_read_valid;
  logic            patch_read_valid;
  logic            syndrome_read_taken;
  logic            patch_read_taken;

  always_comb begin
    if (patch_read_taken) begin
      tag_in = TAG_PATCH;
    end else if (syndrome_read_taken) begin
      tag_in = TAG_SYNDROME;
    end else begin
      tag_in = TAG_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q[0] <= tag_in;
      for (int stage = 1; stage < 5; stage++) begin
        if (clear && (tag_q[stage-1] != TAG_NONE)) begin
          tag_q[stage] <= TAG_DISCARD;
        end else begin
          tag_q[stage] <= tag_q[stage-1];
        end
      end
    end
  end

  assign return_tag = tag_q[4];
  assign syndrome_data = rdata_valid && (return_tag == TAG_SYNDROME);
  assign patch_data = rdata_valid && (return_tag == TAG_PATCH);

  // Read one group of 64 rows after another
  logic [6:0] read_group_q;
  logic [5:0] read_row_q;
  logic [1:0] owners_q;
  logic [6:0] fill_group_q;
  logic [5:0] fill_count_q;
  logic       fill_full_q;
  logic [2:0] fill_bank_q;
  logic       first_allowed;
  logic       transfer;
  logic       transfer_skip;
  logic       key_free;
  logic       key_hold;
  logic [5:0] read_word;

  logic [LANES-1:0] lane_nonzero;

  assign first_allowed = (owners_q == 2'd0) || ((owners_q == 2'd1) && key_free);
  assign syndrome_read_valid = sweep_q && !fail_all_q && (read_group_q != GROUP_COUNT) && ((read_row_q != 6'd0) || first_allowed);
  assign transfer = fill_full_q && key_free && !fail_all_q;
  assign transfer_skip = (lane_nonzero == '0) && (erasures == 64'h0);

  if (KEEP_BYTES) begin : g_read_word_half
    assign read_word = read_group_q[6:1];
  end else begin : g_read_word_full
    assign read_word = read_group_q[5:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group_q <= 7'd0;
      read_row_q <= 6'd0;
      owners_q <= 2'd0;
      fill_group_q <= 7'd0;
      fill_count_q <= 6'd0;
      fill_full_q <= 1'b0;
      fill_bank_q <= 3'b001;
    end else if (restart) begin
      read_group_q <= 7'd0;
      read_row_q <= 6'd0;
      owners_q <= 2'd0;
      fill_group_q <= 7'd0;
      fill_count_q <= 6'd0;
      fill_full_q <= 1'b0;
      fill_bank_q <= 3'b001;
    end else begin
      if (syndrome_read_taken) begin
        read_row_q <= read_row_q + 6'd1;
        if (read_row_q == 6'd63) begin
          read_group_q <= read_group_q + 7'd1;
        end
      end
      owners_q <= owners_q + {1'b0, syndrome_read_taken && (read_row_q == 6'd0)} - {1'b0, transfer};
      if (syndrome_data) begin
        fill_count_q <= fill_count_q + 6'd1;
        if (fill_count_q == 6'd63) begin
          fill_full_q <= 1'b1;
        end
      end
      if (transfer) begin
        fill_full_q <= 1'b0;
        fill_group_q <= fill_group_q + 7'd1;
        fill_bank_q <= {fill_bank_q[1:0], fill_bank_q[2]};
      end
    end
  end

  // Route bytes to the lanes, for the next group once the accumulator is full.
  // A byte of an erased row enters as 0, since the row may hold stale data.
  logic [2:0]            arriving_bank;
  logic                  arriving_erased;
  logic [LANES-1:0][7:0] arriving_byte;
  logic [LANES-1:0][7:0] lane_byte;

  assign arriving_bank = fill_full_q ? {fill_bank_q[1:0], fill_bank_q[2]} : fill_bank_q;
  assign arriving_erased = erasures[fill_count_q];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_byte
    if (KEEP_BYTES) begin : g_half_word
      assign arriving_byte[lane] = (fill_group_q[0] ^ fill_full_q) ? rdata[8*(lane+4) +: 8] : rdata[8*lane +: 8];
    end else begin : g_full_word
      assign arriving_byte[lane] = rdata[8*lane +: 8];
    end

    assign lane_byte[lane] = arriving_erased ? 8'h00 : arriving_byte[lane];
  end

  // Schedule the key equation of all lanes
  logic        key_begin;
  logic [10:0] key_term_select;
  logic [9:0]  key_syndrome_select;
  logic        key_read_evaluator;
  logic [10:0] key_write_select;
  logic [10:0] key_store_select;
  logic        key_write_locator;
  logic        key_write_auxiliary;
  logic        key_clear_auxiliary;
  logic        key_store_second;
  logic        key_product_enable;
  logic        key_evaluator;
  logic        key_pass_end;
  logic        key_iteration_end;
  logic [4:0]  key_threshold;
  logic [4:0]  key_length_base;
  logic        search_take;

  dsb_c2_key_schedule u_schedule (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (restart),
    .load            (transfer),
    .skip            (transfer_skip),
    .locator_ready   (locator_usable),
    .erasures        (erasure_count),
    .capacity        (capacity),
    .take            (search_take),
    .free            (key_free),
    .hold            (key_hold),
    .begin_pass      (key_begin),
    .term_select     (key_term_select),
    .syndrome_select (key_syndrome_select),
    .read_evaluator  (key_read_evaluator),
    .write_select    (key_write_select),
    .store_select    (key_store_select),
    .write_locator   (key_write_locator),
    .write_auxiliary (key_write_auxiliary),
    .clear_auxiliary (key_clear_auxiliary),
    .store_second    (key_store_second),
    .product_enable  (key_product_enable),
    .evaluator       (key_evaluator),
    .pass_end        (key_pass_end),
    .iteration_end   (key_iteration_end),
    .threshold       (key_threshold),
    .length_base     (key_length_base)
  );

  logic [6:0] key_group_q;
  logic       key_skip_q;
  logic [2:0] key_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_group_q <= 7'd0;
      key_skip_q <= 1'b0;
      key_bank_q <= 3'b000;
    end else if (transfer) begin
      key_group_q <= fill_group_q;
      key_skip_q <= transfer_skip;
      key_bank_q <= fill_bank_q;
    end
  end

  // Search all lanes in step
  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_WALK,
    SEARCH_DECIDED
  } search_state_t;

  search_state_t search_state_q;
  logic [6:0]    search_group_q;
  logic          search_skip_q;
  logic [5:0]    search_index_q;
  logic [6:0]    search_left_q;
  logic [2:0]    search_bank_q;
  logic          search_free;
  logic          search_step;
  logic          patch_take;

  logic [LANES-1:0] lane_blocked;
  logic [LANES-1:0] lane_ok;
  logic [LANES-1:0] lane_decided;
  logic [LANES-1:0][3:0] lane_pushed;

  assign search_free = (search_state_q == SEARCH_IDLE) || ((search_state_q == SEARCH_DECIDED) && patch_take);
  assign search_take = key_hold && search_free;
  assign search_step = (search_state_q == SEARCH_WALK) && (lane_decided != '1) && (lane_blocked == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state_q <= SEARCH_IDLE;
      search_group_q <= 7'd0;
      search_skip_q <= 1'b0;
      search_index_q <= 6'd0;
      search_bank_q <= 3'b000;
      search_left_q <= 7'd64;
    end else if (restart) begin
      search_state_q <= SEARCH_IDLE;
      search_index_q <= 6'd0;
      search_left_q <= 7'd64;
    end else if (search_take) begin
      search_state_q <= key_skip_q ? SEARCH_DECIDED : SEARCH_WALK;
      search_group_q <= key_group_q;
      search_skip_q <= key_skip_q;
      search_index_q <= 6'd0;
      search_left_q <= 7'd64;
      search_bank_q <= key_bank_q;
    end else if (patch_take) begin
      search_state_q <= SEARCH_IDLE;
    end else if ((search_state_q == SEARCH_WALK) && (lane_decided == '1)) begin
      search_state_q <= SEARCH_DECIDED;
    end else if (search_step) begin
      search_index_q <= search_index_q + 6'd1;
      search_left_q <= search_left_q - 7'd1;
    end
  end

  // Decode one column in each lane
  logic [2:0] lane_write_bank;
  logic [2:0] lane_read_bank;
  logic [5:0] search_row;
  logic       search_erased;

  assign search_row = KEEP_BYTES ? search_index_q : ~search_index_q;
  assign search_erased = erasures[search_row];

  logic [LANES-1:0]      lane_pop;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][5:0] lane_index;
  logic [LANES-1:0][5:0] lane_next_index;
  logic [LANES-1:0][7:0] lane_numerator;
  logic [LANES-1:0][7:0] lane_denominator;
  logic [LANES-1:0][7:0] lane_kept;

  assign lane_write_bank = KEEP_BYTES ? arriving_bank : 3'b000;
  assign lane_read_bank = (KEEP_BYTES && (search_state_q == SEARCH_WALK)) ? search_bank_q : 3'b000;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dsb_c2_lane #(
      .KEEP_BYTES (KEEP_BYTES)
    ) u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_enable         (test_enable),
      .clear               (restart),
      .syndrome_valid      (syndrome_data),
      .syndrome_first      (fill_count_q == 6'd0),
      .syndrome_byte       (lane_byte[lane]),
      .syndrome_nonzero    (lane_nonzero[lane]),
      .key_load            (transfer),
      .key_begin           (key_begin),
      .key_locator         (locator_terms),
      .key_erasures        (erasure_count),
      .key_capacity        (capacity),
      .key_term_select     (key_term_select),
      .key_syndrome_select (key_syndrome_select),
      .key_read_evaluator  (key_read_evaluator),
      .key_write_select    (key_write_select),
      .key_store_select    (key_store_select),
      .key_write_locator   (key_write_locator),
      .key_write_auxiliary (key_write_auxiliary),
      .key_clear_auxiliary (key_clear_auxiliary),
      .key_store_second    (key_store_second),
      .key_product_enable  (key_product_enable),
      .key_evaluator       (key_evaluator),
      .key_pass_end        (key_pass_end),
      .key_iteration_end   (key_iteration_end),
      .key_threshold       (key_threshold),
      .key_length_base     (key_length_base),
      .search_load         (search_take),
      .search_step         (search_step),
      .search_index        (search_index_q),
      .search_left         (search_left_q),
      .search_erased       (search_erased),
      .bank_write_select   (lane_write_bank),
      .bank_read_select    (lane_read_bank),
      .search_ok           (lane_ok[lane]),
      .search_decided      (lane_decided[lane]),
      .search_pushed       (lane_pushed[lane]),
      .queue_pop           (lane_pop[lane]),
      .queue_blocked       (lane_blocked[lane]),
      .queue_valid         (lane_valid[lane]),
      .queue_index         (lane_index[lane]),
      .queue_next_index    (lane_next_index[lane]),
      .queue_numerator     (lane_numerator[lane]),
      .queue_denominator   (lane_denominator[lane]),
      .queue_byte          (lane_kept[lane])
    );
  end

  // Decide the searched group
  logic [LANES-1:0]      decided_ok;
  logic [LANES-1:0][3:0] decided_pushed;
  logic [3:0]            decided_failed;
  logic [6:0]            decided_corrected;

  always_comb begin
    decided_failed = 4'd0;
    decided_corrected = 7'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      decided_ok[lane] = search_skip_q || lane_ok[lane];
      decided_pushed[lane] = search_skip_q ? 4'd0 : lane_pushed[lane];
      if (!decided_ok[lane]) begin
        decided_failed = decided_failed + 4'd1;
      end else begin
        decided_corrected = decided_corrected + {3'd0, decided_pushed[lane]};
      end
    end
  end

  // Hold the group being patched
  logic [LANES-1:0]      patch_ok_q;
  logic [LANES-1:0][3:0] pending_q;
  logic [LANES-1:0]      drained_q;
  logic [6:0]            patch_group_q;
  logic [6:0]            taken_q;
  logic [LANES-1:0]      match_q;
  logic                  match_active_q;
  logic                  patch_idle;
  logic                  stall;

  logic [LANES-1:0] candidate;
  logic [LANES-1:0] discard;
  logic [LANES-1:0] lowest;
  logic [LANES-1:0] division_pop;
  logic             single;
  logic             issue;
  logic             closing;
  logic             form;

  assign candidate = patch_ok_q & ~drained_q;
  assign discard = ~patch_ok_q & ~drained_q;
  assign patch_idle = !match_active_q && (drained_q == '1);

  assign patch_take = sweep_q && (search_state_q == SEARCH_DECIDED) && patch_idle;

  // Take the lanes of the row in order, lowest first
  always_comb begin
    lowest = '0;
    single = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (match_q[lane]) begin
        if (lowest == '0) begin
          lowest[lane] = 1'b1;
        end else begin
          single = 1'b0;
        end
      end
    end
  end

  // Find the earliest row still to patch. Every lane left in the row is seen
  // with its next entry, so that the next row forms as the last one leaves.
  logic [LANES-1:0]      view_valid;
  logic [LANES-1:0][5:0] view_index;
  logic [LANES-1:0]      earliest;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (match_q[lane]) begin
        view_valid[lane] = patch_ok_q[lane] && (pending_q[lane] > 4'd1);
        view_index[lane] = lane_next_index[lane];
      end else begin
        view_valid[lane] = candidate[lane];
        view_index[lane] = lane_index[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      earliest[lane] = view_valid[lane];
      for (int other = 0; other < LANES; other++) begin
        if ((other != lane) && view_valid[other] && (view_index[other] < view_index[lane])) begin
          earliest[lane] = 1'b0;
        end
      end
    end
  end

  assign issue = match_active_q && !stall;
  assign closing = issue && single;
  assign form = (!match_active_q || closing) && (view_valid != '0);
  assign division_pop = issue ? lowest : '0;
  assign lane_pop = division_pop | discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_ok_q <= '0;
      pending_q <= '0;
      drained_q <= '1;
      patch_group_q <= 7'd0;
      taken_q <= 7'd0;
      match_q <= '0;
      match_active_q <= 1'b0;
    end else if (restart) begin
      pending_q <= '0;
      drained_q <= '1;
      taken_q <= 7'd0;
      match_q <= '0;
      match_active_q <= 1'b0;
    end else begin
      if (patch_take) begin
        patch_ok_q <= decided_ok;
        pending_q <= decided_pushed;
        patch_group_q <= search_group_q;
        taken_q <= taken_q + 7'd1;
        for (int lane = 0; lane < LANES; lane++) begin
          drained_q[lane] <= (decided_pushed[lane] == 4'd0);
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          pending_q[lane] <= pending_q[lane] - {3'd0, lane_pop[lane]};
          drained_q[lane] <= drained_q[lane] || (lane_pop[lane] && (pending_q[lane] == 4'd1));
        end
      end
      if (issue) begin
        match_q <= match_q & ~lowest;
        if (single) begin
          match_active_q <= 1'b0;
        end
      end
      if (form) begin
        match_active_q <= 1'b1;
        match_q <= earliest;
      end
    end
  end

  // Divide for the selected lane
  logic [7:0]           selected_numerator;
  logic [7:0]           selected_denominator;
  logic [7:0]           selected_byte;
  logic [2:0]           selected_lane;
  logic [5:0]           selected_index;
  logic [5:0]           selected_row;
  logic [5:0]           patch_word;
  logic                 patch_parity;
  logic [TAG_WIDTH-1:0] division_tag;

  always_comb begin
    selected_numerator = 8'h00;
    selected_denominator = 8'h00;
    selected_byte = 8'h00;
    selected_lane = 3'd0;
    selected_index = 6'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_index = selected_index | ({6{lowest[lane]}} & lane_index[lane]);
      selected_numerator = selected_numerator | ({8{lowest[lane]}} & lane_numerator[lane]);
      selected_denominator = selected_denominator | ({8{lowest[lane]}} & lane_denominator[lane]);
      selected_byte = selected_byte | ({8{lowest[lane]}} & lane_kept[lane]);
      if (lowest[lane]) begin
        selected_lane = selected_lane | 3'(lane);
      end
    end
  end

  if (KEEP_BYTES) begin : g_patch_upward
    assign selected_row = selected_index;
    assign patch_word = patch_group_q[6:1];
    assign patch_parity = patch_group_q[0];
  end else begin : g_patch_downward
    assign selected_row = ~selected_index;
    assign patch_word = patch_group_q[5:0];
    assign patch_parity = 1'b0;
  end

  assign division_tag = {single, selected_lane, selected_row, patch_word, patch_parity, selected_byte};

  logic                 forney_busy;
  logic                 forney_valid;
  logic [7:0]           forney_value;
  logic [TAG_WIDTH-1:0] forney_tag;

  dsb_c2_forney #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_forney (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (restart),
    .advance        (!stall),
    .in_valid       (issue),
    .in_numerator   (selected_numerator),
    .in_denominator (selected_denominator),
    .in_tag         (division_tag),
    .busy           (forney_busy),
    .out_valid      (forney_valid),
    .out_value      (forney_value),
    .out_tag        (forney_tag)
  );

  // Gather the error bytes of one row
  logic        out_last;
  logic [2:0]  out_lane;
  logic [5:0]  out_row;
  logic [5:0]  out_word;
  logic        out_parity;
  logic [7:0]  out_byte;
  logic [2:0]  out_position;
  logic [7:0]  out_patch;
  logic        accept;
  logic        queue_full;
  logic        queue_empty;
  logic [7:0]  assembly_mask_q;
  logic [63:0] assembly_data_q;
  logic [7:0]  assembly_mask_next;
  logic [63:0] assembly_data_next;

  assign {out_last, out_lane, out_row, out_word, out_parity, out_byte} = forney_tag;
  assign out_position = KEEP_BYTES ? {out_parity, out_lane[1:0]} : out_lane;
  assign out_patch = KEEP_BYTES ? (out_byte ^ forney_value) : forney_value;
  assign stall = forney_valid && out_last && queue_full;
  assign accept = forney_valid && !stall;

  always_comb begin
    assembly_mask_next = assembly_mask_q;
    assembly_data_next = assembly_data_q;
    for (int position = 0; position < 8; position++) begin
      if (out_position == 3'(position)) begin
        assembly_mask_next[position] = 1'b1;
        assembly_data_next[8*position +: 8] = out_patch;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_mask_q <= 8'h00;
      assembly_data_q <= 64'h0;
    end else if (restart) begin
      assembly_mask_q <= 8'h00;
    end else if (accept) begin
      assembly_mask_q <= out_last ? 8'h00 : assembly_mask_next;
      assembly_data_q <= assembly_data_next;
    end
  end

  // Read back each patch word and write it with a byte mask
  logic        queue_read_valid;
  logic [5:0]  queue_read_row;
  logic [5:0]  queue_read_word;
  logic        queue_write_valid;
  logic [5:0]  queue_write_row;
  logic [5:0]  queue_write_word;
  logic [7:0]  queue_write_mask;
  logic [63:0] queue_write_data;

  dsb_c2_patch_queue #(
    .DEPTH  (QUEUE_DEPTH),
    .REREAD (!KEEP_BYTES)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .clear        (restart),
    .push         (accept && out_last),
    .push_row     (out_row),
    .push_word    (out_word),
    .push_mask    (assembly_mask_next),
    .push_data    (assembly_data_next),
    .push_erased  (erasures[out_row]),
    .full         (queue_full),
    .empty        (queue_empty),
    .read_valid   (queue_read_valid),
    .read_row     (queue_read_row),
    .read_word    (queue_read_word),
    .read_taken   (patch_read_taken),
    .return_valid (patch_data),
    .return_data  (rdata),
    .write_valid  (queue_write_valid),
    .write_row    (queue_write_row),
    .write_word   (queue_write_word),
    .write_mask   (queue_write_mask),
    .write_data   (queue_write_data),
    .write_taken  (wr_valid && wr_ready)
  );

  // Drive the read port, patch reads first
  assign patch_read_valid = queue_read_valid;
  assign rd_valid = !clear && (patch_read_valid || syndrome_read_valid);
  assign rd_half = half_q;
  assign rd_row = patch_read_valid ? queue_read_row : read_row_q;
  assign rd_word = patch_read_valid ? queue_read_word : read_word;
  assign patch_read_taken = rd_valid && rd_ready && patch_read_valid;
  assign syndrome_read_taken = rd_valid && rd_ready && !patch_read_valid;

  // Drive the write port
  assign wr_valid = !clear && queue_write_valid;
  assign wr_half = half_q;
  assign wr_row = queue_write_row;
  assign wr_word = queue_write_word;
  assign wr_mask = queue_write_mask;
  assign wr_data = queue_write_data;

  // Detect the end of the sweep
  logic work_done;
  logic tags_idle;

  assign tags_idle = (tag_q == '0);
  assign work_done = fail_all_q ? (fail_group_q == GROUP_COUNT) : ((taken_q == GROUP_COUNT) && patch_idle && !forney_busy && queue_empty);
  assign finish = sweep_q && work_done && tags_idle;

  // Record failed columns and counter events
  logic [479:0] column_fail_q;
  logic [6:0]   ev_corrected_q;
  logic [3:0]   ev_failed_q;

  // Mark the failed columns of a group
  logic fail_active;

  assign fail_active = fail_all_q && (fail_group_q != GROUP_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_fail_q <= '0;
    end else if (start) begin
      column_fail_q <= '0;
    end else if (!clear) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (fail_active && (fail_group_q == 7'(group))) begin
          column_fail_q[group*LANES +: LANES] <= '1;
        end else if (!fail_active && patch_take && (search_group_q == 7'(group))) begin
          column_fail_q[group*LANES +: LANES] <= ~decided_ok;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_corrected_q <= 7'd0;
      ev_failed_q <= 4'd0;
    end else if (restart) begin
      ev_corrected_q <= 7'd0;
      ev_failed_q <= 4'd0;
    end else if (fail_all_q && (fail_group_q != GROUP_COUNT)) begin
      ev_corrected_q <= 7'd0;
      ev_failed_q <= 4'(LANES);
    end else if (patch_take) begin
      ev_corrected_q <= decided_corrected;
      ev_failed_q <= decided_failed;
    end else begin
      ev_corrected_q <= 7'd0;
      ev_failed_q <= 4'd0;
    end
  end

  assign column_fail = column_fail_q;
  assign ev_corrected = ev_corrected_q;
  assign ev_failed = ev_failed_q;

  // Check internal rules
  assert property (@(posedge clk) disable iff (!rst_n) ((LANES == 4) || (LANES == 8)))
    else $error("C2 decoder built with %0d lanes", LANES);
  assert property (@(posedge clk) disable iff (!rst_n) (rdata_valid == (return_tag != TAG_NONE)))
    else $error("C2 read data out of step with its requests");
  assert property (@(posedge clk) disable iff (!rst_n) (!syndrome_data || !fill_full_q || transfer || fail_all_q))
    else $error("C2 syndrome data arrived for a full accumulator");
  assert property (@(posedge clk) disable iff (!rst_n) (!issue || (selected_denominator != 8'h00)))
    else $error("C2 error value with a zero derivative");
  assert property (@(posedge clk) disable iff (!rst_n) (!start || !sweep_q))
    else $error("C2 started during a sweep");
  assert property (@(posedge clk) disable iff (!rst_n) ((lane_pop & ~lane_valid) == '0))
    else $error("C2 popped an empty lane queue");

endmodule
