// Header service order

  //--------------------------------------------------------------------------
  // Header service order: two copies of one row in one cycle, after a given lane

  localparam int ORDER_CASES = 4;

  // Lane that the header arbiter serves next, by the round-robin rule of section Track lanes
  function automatic int round_robin_next(int last, bit [15:0] waiting);
    for (int lane = last + 1; lane < LANES; lane++) begin
      if (waiting[lane]) return lane;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (waiting[lane]) return lane;
    end
    return -1;
  endfunction

  // Each case lets one lane be served alone (none in the first, which follows
  // rst_n), then sends two copies of one row on two lanes in one cycle. Only
  // the copy that the rule serves first carries 2^case bytes with errors, so
  // C1_CORRECTED_BYTES tells which copies landed.
  task automatic header_service_order(input int tid);
    int alone [ORDER_CASES] = '{-1, 2, 12, 13};
    int lane_a [ORDER_CASES] = '{10, 9, 3, 11};
    int lane_b [ORDER_CASES] = '{6, 4, 14, 1};
    int first [ORDER_CASES];
    int last_served;
    int errors;
    int packets;
    longint base;
    longint last;
    longint pair_end;
    bit [63:0] landed;
    pair_t pair;
    counter_set_t found;
    counter_set_t wanted;

    // Start from rst_n, after which the lane served last counts as lane 15
    @(posedge clk);
    #1;
    pulse_core_reset(4 * clk_period);
    ring_write(REG_IDLE_LIMIT, 16'd4);
    wait_ring(20);

    // Plan the cases 48 cycles apart, each pair of copies one byte after its lone header
    packets = u_stream.finished.size();
    @(posedge clk);
    base = cycle + 40;
    last = 0;
    landed = '0;
    errors = 0;
    for (int index = 0; index < ORDER_CASES; index++) begin
      last_served = (alone[index] < 0) ? LANES - 1 : alone[index];
      first[index] = round_robin_next(last_served, (16'h1 << lane_a[index]) | (16'h1 << lane_b[index]));
      if (alone[index] >= 0) begin
        pair = make_pair(CASE_CLEAN, ORDER_CASES + index, tid);
        pair.start = base + index * 48;
        pair_end = u_lanes.add_pair(alone[index], pair);
        if (pair_end > last) last = pair_end;
        landed[ORDER_CASES + index] = 1;
      end
      for (int copy = 0; copy < 2; copy++) begin
        pair = make_pair(CASE_CLEAN, index, tid);
        pair.start = base + index * 48 + BYTE_GAP;
        if (((copy == 0) ? lane_a[index] : lane_b[index]) == first[index]) pair.corrupt_bytes = 1 << index;
        pair_end = u_lanes.add_pair((copy == 0) ? lane_a[index] : lane_b[index], pair);
        if (pair_end > last) last = pair_end;
      end
      landed[index] = 1;
      errors += 1 << index;
      progress($sformatf("headers order: after lane %0d, lanes %0d and %0d in one cycle, lane %0d to land",
                         last_served, lane_a[index], lane_b[index], first[index]));
    end
    expect_rows(tid, landed);

    // Read which copies landed
    wait_edge(last + 200);
    wait_packets(packets + 1, 30000, "headers order");
    wait_ring(20);
    read_counters(found);
    for (int index = 0; index < ORDER_CASES; index++) begin
      if (found[C1_CORRECTED_BYTES][index] !== 1'b1) begin
        miss($sformatf("headers order: after lane %0d, lane %0d was not served before lane %0d",
                       (alone[index] < 0) ? LANES - 1 : alone[index], first[index],
                       (first[index] == lane_a[index]) ? lane_b[index] : lane_a[index]));
      end
    end
    wanted = rows_counts(landed);
    wanted[DUPLICATE_ROWS] = ORDER_CASES;
    wanted[C1_CORRECTED_BYTES] = errors;
    compare_counters("headers order", found, wanted);
    progress($sformatf("headers order: C1_CORRECTED_BYTES %0d, DUPLICATE_ROWS %0d", found[C1_CORRECTED_BYTES],
                       found[DUPLICATE_ROWS]));
  endtask
