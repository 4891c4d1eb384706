// Header service order and TAP access latency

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
    pulse_core_reset(core_reset_min());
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

  //--------------------------------------------------------------------------
  // TAP access latency: Capture-DR at the bound of section TAP in every phase
  // of ring_clk against the update edge

  localparam int LATENCY_PHASES = 80;

  // Expected RING result of a command
  function automatic logic [23:0] ring_result(logic [23:0] command);
    bit error;
    logic [15:0] data;
    error = frame_error(command[23:16]);
    case (command[21:16])
      REG_ID: data = ID_VALUE;
      REG_CONTROL: data = control_value;
      REG_IDLE_LIMIT: data = idle_limit_value;
      REG_SCRATCH: data = scratch_value;
      default: data = 16'h0000;
    endcase
    if (command[23] || error) data = 16'h0000;
    return {1'b1, error, command[21:16], data};
  endfunction

  // Capture each result in the scan that loads the next command, edges tck
  // cycles after its own update edge, and move ring_clk on by one step while
  // that scan shifts
  task automatic tap_latency_sweep(input int edges, output int late, output real first_late_phase,
                                   output real earliest, output real latest);
    logic [63:0] captured;
    logic [23:0] command;
    logic [23:0] next;
    logic [23:0] wanted;
    real phase;

    late = 0;
    first_late_phase = -1.0;
    earliest = RING_PERIOD;
    latest = 0.0;
    command = {2'b10, REG_SCRATCH, 16'hC35A};
    u_tap.scan_dr(24, {40'h0, command}, captured);
    for (int step = 0; step < LATENCY_PHASES; step++) begin
      phase = ring_rise_time + RING_PERIOD - $realtime;
      if (phase < earliest) earliest = phase;
      if (phase > latest) latest = phase;
      wanted = ring_result(command);
      if (command[23]) scratch_value = command[15:0];
      case (step % 4)
        0: next = {2'b00, REG_SCRATCH, 16'h0000};
        1: next = {2'b00, REG_ID, 16'h0000};
        2: next = {2'b00, 6'h3F, 16'h0000};
        default: next = {2'b10, REG_SCRATCH, 16'(random_word())};
      endcase
      u_tap.idle(edges - 3);
      fork
        u_tap.scan_dr(24, {40'h0, next}, captured);
        begin
          repeat (4) @(posedge tck);
          ring_stretch = RING_PERIOD / LATENCY_PHASES;
        end
      join
      if (captured[23:0] !== wanted) begin
        if (late == 0) first_late_phase = phase;
        late++;
        if (captured[23] === 1'b1) begin
          miss($sformatf("tap latency: access to 0x%02h returned 0x%06h, expected 0x%06h",
                         command[21:16], captured[23:0], wanted));
        end
      end
      command = next;
    end
    if (command[23]) scratch_value = command[15:0];
    u_tap.idle(8);
  endtask

  task automatic tap_access_latency();
    int bound;
    int late;
    real first_late_phase;
    real earliest;
    real latest;

    // Take the smallest count of tck cycles after the edge that leaves
    // Update-DR whose capture comes more than 3 tck plus 3 ring_clk cycles
    // after the falling edge in Update-DR, half a cycle earlier
    bound = 0;
    while ((bound + 0.5) * TCK_PERIOD <= 3.0 * TCK_PERIOD + 3.0 * RING_PERIOD) bound++;

    u_tap.load_ir(IR_RING);
    tap_latency_sweep(bound, late, first_late_phase, earliest, latest);
    if (late != 0) begin
      miss($sformatf("tap latency: done = 0 at Capture-DR %0d tck cycles after Update-DR in %0d of %0d phases, first with ring_clk rising %0.2f ns after the update edge",
                     bound, late, LATENCY_PHASES, first_late_phase));
    end
    progress($sformatf("tap: RING result captured %0d tck cycles after Update-DR, ring_clk rising %0.2f to %0.2f ns after the update edge",
                       bound, earliest, latest));
    expect_ring_state("tap latency");
  endtask
