// Cut pairs and ring node resets

  //--------------------------------------------------------------------------
  // Cutoffs: pairs cut short on every lane at once, and ring_rst_n against the
  // TAP result and the STATUS copy

  localparam logic [15:0] CUTOFF_IDLE_LIMIT = 16'd4;

  // Cut a pair on every lane in one cycle and send a later copy of each cut row
  task automatic cut_every_lane();
    longint base;
    longint cut;
    longint last;
    longint pair_end;
    bit [63:0] landed;
    pair_t pair;

    // Start lane 4 last. Its header is then served last, and after the cut its
    // release waits behind the other fifteen while its next header arrives.
    @(posedge clk);
    base = cycle + 20;
    cut = base + 400;
    for (int lane = 0; lane < LANES; lane++) begin
      pair = make_pair(CASE_CLEAN, lane, 8'h90);
      pair.start = base + ((lane == 4) ? 40 : 0);
      pair.length = 40;
      void'(u_lanes.add_pair(lane, pair));
    end

    // Cut all sixteen with the pairs of rows 16 to 31
    last = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      pair = make_pair(CASE_CLEAN, LANES + lane, 8'h90);
      pair.start = cut;
      pair_end = u_lanes.add_pair(lane, pair);
      if (pair_end > last) last = pair_end;
    end

    // Send the cut rows again, each on another lane
    for (int lane = 0; lane < LANES; lane++) begin
      pair = make_pair(CASE_CLEAN, (lane + 3) % LANES, 8'h90);
      pair.start = cut + PAIR_CYCLES;
      pair_end = u_lanes.add_pair(lane, pair);
      if (pair_end > last) last = pair_end;
    end
    landed = landed_rows(row_range(0, 2 * LANES));
    expect_rows(8'h90, landed);
    progress("cutoffs: sixteen pairs cut in one cycle, later copies queued");

    wait_edge(last + 200);
    wait_packets(1, 30000, "cutoffs cut pairs");
    expect_counters("cutoffs cut pairs", rows_counts(landed));
  endtask

  // Keep the result of a finished TAP read over a ring node reset
  task automatic tap_result_over_ring_reset();
    logic [63:0] captured;
    logic [15:0] value;

    value = 16'h8000 | (random_word() & 16'h7FFF);
    ring_write(REG_SCRATCH, value);
    u_tap.load_ir(IR_RING);
    u_tap.scan_dr(24, {40'h0, 2'b00, REG_SCRATCH, 16'h0000}, captured);
    u_tap.idle(8);

    // Pulse ring_rst_n once the read has finished
    wait_ring(3);
    #7;
    pulse_ring_reset(ring_reset_min());
    wait_ring(8);
    u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
    if (captured[23:0] !== {2'b10, REG_SCRATCH, value}) begin
      miss($sformatf("cutoffs: TAP read of SCRATCH returned 0x%06h after ring_rst_n, expected 0x%06h",
                     captured[23:0], {2'b10, REG_SCRATCH, value}));
    end
    u_tap.idle(8);
    expect_ring_state("cutoffs TAP result over ring_rst_n");
    progress("cutoffs: TAP read result kept over ring_rst_n");
  endtask

  // Hold ring_rst_n while a half closes, then read STATUS in the first frame
  task automatic status_after_long_ring_reset();
    logic [15:0] filling_status;
    logic [15:0] value;
    longint last;
    int half;
    int state;

    last = plan_rows(CASE_CLEAN, 8'h91, cycle + 20, 0, row_range(0, LANES));
    expect_rows(8'h91, landed_rows(row_range(0, LANES)));
    wait_edge(cycle + 200);
    ring_read(REG_STATUS, filling_status);
    if (filling_status[2:0] == HALF_FILLING) half = 0;
    else if (filling_status[6:4] == HALF_FILLING) half = 1;
    else abandon($sformatf("cutoffs: STATUS 0x%04h shows no half filling", filling_status));

    // The idle rule closes the half while the node is in reset
    ring_rst_n = 1'b0;
    wait_edge(last + CUTOFF_IDLE_LIMIT * 16 + 400);
    @(posedge ring_clk);
    #10;
    ring_rst_n = 1'b1;
    ring_values_reset();
    @(posedge ring_clk);
    ring_read(REG_STATUS, value);
    state = (half == 0) ? value[2:0] : value[6:4];
    if (value !== 16'h0000 && state == HALF_FILLING) begin
      miss($sformatf("cutoffs: first STATUS after a long ring_rst_n read 0x%04h, as before the reset", value));
    end
    progress($sformatf("cutoffs: STATUS 0x%04h before ring_rst_n, 0x%04h in the first frame after", filling_status, value));

    // Come back to the current state
    wait_ring(20);
    ring_read(REG_STATUS, value);
    state = (half == 0) ? value[2:0] : value[6:4];
    if (state == HALF_FILLING || state > HALF_STREAMING) begin
      miss($sformatf("cutoffs: STATUS 0x%04h 20 ring_clk cycles after ring_rst_n", value));
    end
    wait_packets(2, 30000, "cutoffs long ring_rst_n");
  endtask

  task automatic run_cutoffs();
    power_up(0);
    load_case(CASE_CLEAN);
    ring_write(REG_IDLE_LIMIT, CUTOFF_IDLE_LIMIT);
    wait_ring(20);

    cut_every_lane();
    tap_result_over_ring_reset();
    ring_write(REG_IDLE_LIMIT, CUTOFF_IDLE_LIMIT);
    wait_ring(20);
    status_after_long_ring_reset();
    expect_counters("cutoffs end", add_counts(rows_counts(landed_rows(row_range(0, 2 * LANES))),
                                              rows_counts(landed_rows(row_range(0, LANES)))));
  endtask
