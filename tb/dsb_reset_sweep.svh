// Reset sweeps at the clock crossings

  // Offsets of each sweep, in cycles of the clock that takes the data
  localparam int TAP_OFFSETS = 8;
  localparam int NODE_OFFSETS = 6;
  localparam int LOOP_OFFSETS = 37;

  // Resets in each tck period and periods swept in the BIST result sweep
  localparam int BIST_STEPS = 6;
  localparam int BIST_PERIODS = 5;

  // Capture edges after the reset, and tck edges from one MBIST scan to the next
  localparam int BIST_CAPTURES = 4;
  localparam int BIST_SCAN_EDGES = 23;

  // Edge of a scan from Run-Test/Idle at which Capture-DR acts
  localparam int SCAN_CAPTURE_EDGE = 3;

  function automatic string phase_name(int phase);
    if (phase == 0) return "rising";
    if (phase == 1) return "falling";
    return "stopped";
  endfunction

  // Report one sweep, with the offsets that failed
  function automatic void sweep_result(string name, int cases, int found, string failed);
    if (found != 0) miss($sformatf("reset_sweep: %s failed in %0d of %0d cases (%s)", name, found, cases, failed));
    else progress($sformatf("reset_sweep: %s passed in all %0d cases", name, cases));
  endfunction

  // ring_rst_n while the TAP waits for the result of a read of SCRATCH. The
  // node may be reset before or after it answers. The TAP then reports
  // either the read made before the reset or the one made after it, which
  // finds SCRATCH at its reset value, and never a mix of the two. In the
  // third phase tck stops low from the falling edge before the reset until
  // 20 ring_clk cycles after it.
  task automatic sweep_ring_reset_tap_result();
    logic [63:0] captured;
    logic [15:0] value;
    int found;
    string failed;
    found = 0;
    failed = "";
    for (int phase = 0; phase < 3; phase++) begin
      for (int offset = 0; offset < TAP_OFFSETS; offset++) begin
        value = 16'h8000 | 16'(random_word());
        ring_write(REG_SCRATCH, value);
        u_tap.scan_dr(24, {40'h0, 2'b00, REG_SCRATCH, 16'h0000}, captured, 1);

        // Pulse the node reset an edge of tck after Update-DR
        fork
          u_tap.idle(16);
          begin
            repeat (offset) @(posedge tck);
            if (phase == 2) tck_held = 1;
            if (phase != 0) @(negedge tck);
            #1.0;
            pulse_ring_reset(ring_reset_min());
            if (phase == 2) begin
              wait_ring(20);
              tck_held = 0;
            end
          end
        join

        // Fetch the result
        wait_ring(8);
        u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
        u_tap.idle(2);
        if (captured[23:0] !== {2'b10, REG_SCRATCH, value} && captured[23:0] !== {2'b10, REG_SCRATCH, 16'h0000}) begin
          found++;
          failed = {failed, $sformatf(" %s+%0d", phase_name(phase), offset)};
          progress($sformatf("reset_sweep: ring_rst_n at %s tck edge %0d after Update-DR: TAP read of SCRATCH returned 0x%06h, expected 0x%06h or 0x%06h",
                             phase_name(phase), offset, captured[23:0], {2'b10, REG_SCRATCH, value}, {2'b10, REG_SCRATCH, 16'h0000}));
        end
      end
    end
    sweep_result("ring_rst_n across a TAP read", 3 * TAP_OFFSETS, found, failed);
  endtask

  // trst_n while the node takes a TAP write to SCRATCH. The access is
  // dropped or done, so SCRATCH holds the old or the new value. In the third
  // phase Test-Logic-Reset is reached through tms instead, and the node
  // performs the write. Either way the RING register then reads done = 0.
  task automatic sweep_tap_reset_ring_command();
    logic [63:0] captured;
    logic [15:0] previous;
    logic [15:0] written;
    logic [15:0] value;
    int found;
    string failed;
    found = 0;
    failed = "";
    for (int phase = 0; phase < 3; phase++) begin
      for (int offset = 0; offset < NODE_OFFSETS; offset++) begin
        ring_read(REG_SCRATCH, previous);
        written = ~previous ^ (16'h0101 * (offset + 1));
        u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, written}, captured, 1);

        // Pulse trst_n an edge of ring_clk after Update-DR, with tms high at the release
        fork
          begin
            fork
              u_tap.idle(20);
            join_none
            repeat (offset) @(posedge ring_clk);
            if (phase == 1) @(negedge ring_clk);
            #1.0;
            disable fork;
          end
        join
        if (phase == 2) begin
          u_tap.reset_by_tms();
        end else begin
          u_tap.tms_high();
          pulse_tap_reset(tap_reset_min());
          u_tap.after_reset();
          #0.5;
          u_tap.first_edge_idle();
        end
        u_tap.load_ir(IR_RING);
        u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
        if (captured[23] !== 1'b0) begin
          found++;
          failed = {failed, $sformatf(" %s+%0d", phase_name(phase), offset)};
          progress($sformatf("reset_sweep: TAP reset at %s ring_clk edge %0d after Update-DR: RING register captured 0x%06h, not done = 0",
                             phase_name(phase), offset, captured[23:0]));
        end

        // Check SCRATCH and a TAP access after the reset
        wait_ring(10);
        ring_read(REG_SCRATCH, value);
        if (value !== written && (value !== previous || phase == 2)) begin
          found++;
          failed = {failed, $sformatf(" %s+%0d", phase_name(phase), offset)};
          progress($sformatf("reset_sweep: TAP reset at %s ring_clk edge %0d after Update-DR: SCRATCH 0x%04h (before 0x%04h, written 0x%04h)",
                             phase_name(phase), offset, value, previous, written));
        end
        scratch_value = value;
        tap_ring(0, REG_SCRATCH, 16'h0, value, "reset_sweep after trst_n");
      end
    end
    sweep_result("trst_n and Test-Logic-Reset across a TAP write", 3 * NODE_OFFSETS, found, failed);
  endtask

  // rst_n while the node copies the counters. A ring read served at the
  // third ring_clk edge after rst_n falls comes before any copy that the core
  // can make after the reset, so it must return the count from before it.
  task automatic sweep_core_reset_counters();
    logic [15:0] value;
    realtime anchor;
    realtime edge_time;
    realtime pulse_time;
    realtime launch_time;
    pair_t pair;
    int found;
    string failed;
    found = 0;
    failed = "";
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < LOOP_OFFSETS; offset++) begin

        // Count one bad header on every lane
        pair = make_pair(CASE_CLEAN, 0, 8'h50);
        pair.bad_crc = 1;
        pair.length = HEADER_BYTES;
        for (int lane = 0; lane < LANES; lane++) void'(u_lanes.add_pair(lane, pair));
        wait_lanes(200, "reset_sweep counters");
        wait_ring(20);
        ring_read(REG_COUNTERS + HEADER_ERRORS, value);
        if (value !== 16'd16) miss($sformatf("reset_sweep: HEADER_ERRORS 0x%04h before rst_n, expected 16", value));

        // Start the read one ring_clk edge before the pulse
        @(posedge ring_clk);
        anchor = $realtime;
        pulse_time = anchor + 2 * RING_PERIOD + phase * RING_PERIOD / 2.0 + offset * clk_period + 0.5;
        edge_time = anchor + RING_PERIOD * $floor((pulse_time - anchor) / RING_PERIOD);
        launch_time = edge_time - RING_PERIOD + 1.0;
        #(launch_time - $realtime);
        fork
          ring_read(REG_COUNTERS + HEADER_ERRORS, value);
          begin
            #(pulse_time - launch_time);
            pulse_core_reset(core_reset_min());
          end
        join
        if (value !== 16'd16) begin
          found++;
          failed = {failed, $sformatf(" %s+%0d", phase_name(phase), offset)};
          progress($sformatf("reset_sweep: rst_n %0d clk cycles after a %s ring_clk edge: HEADER_ERRORS read 0x%04h, expected 16",
                             offset, phase_name(phase), value));
        end

        // Read the cleared count once the copy is current
        wait_ring(20);
        ring_read(REG_COUNTERS + HEADER_ERRORS, value);
        if (value !== 16'd0) miss($sformatf("reset_sweep: HEADER_ERRORS 0x%04h after rst_n, expected 0", value));
      end
    end
    sweep_result("rst_n across the counter copy", 2 * LOOP_OFFSETS, found, failed);
  endtask

  // ring_rst_n while the core takes CONTROL = 0. Headers whose last byte
  // arrives while the node is in reset must still be dropped, because the
  // core takes no configuration from a node in reset.
  task automatic sweep_ring_reset_config();
    logic [15:0] before_count;
    logic [15:0] after_count;
    longint pulse_cycle;
    pair_t pair;
    int found;
    string failed;
    found = 0;
    failed = "";
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < LOOP_OFFSETS; offset++) begin
        ring_write(REG_CONTROL, 16'h0000);
        wait_ring(20);
        ring_read(REG_COUNTERS + DROPPED_ROWS, before_count);

        // Send one header on each lane, the last bytes one cycle apart from the fourth cycle of the pulse
        @(posedge ring_clk);
        @(posedge clk);
        pulse_cycle = cycle + 24 + offset;
        for (int lane = 0; lane < LANES; lane++) begin
          pair = make_pair(CASE_CLEAN, lane, 8'h60 + lane);
          pair.length = HEADER_BYTES;
          pair.start = pulse_cycle + 4 + lane - BYTE_GAP * (HEADER_BYTES - 1);
          void'(u_lanes.add_pair(lane, pair));
        end
        wait_edge(pulse_cycle);
        if (phase == 1) @(negedge clk);
        #0.5;
        pulse_ring_reset(ring_reset_min());

        // Count the drops once the node and the core have the reset values
        wait_lanes(200, "reset_sweep configuration");
        wait_ring(24);
        ring_read(REG_COUNTERS + DROPPED_ROWS, after_count);
        if (after_count - before_count != LANES) begin
          found++;
          failed = {failed, $sformatf(" %s+%0d", phase_name(phase), offset)};
          progress($sformatf("reset_sweep: ring_rst_n %0d clk cycles after a ring_clk edge, %s clk edge: %0d of 16 headers dropped with CONTROL = 0",
                             offset, phase_name(phase), after_count - before_count));
        end

        // Clear any half that a header opened
        pulse_core_reset(core_reset_min());
        wait_clk(4);
      end
    end
    sweep_result("ring_rst_n across the configuration copy", 2 * LOOP_OFFSETS, found, failed);
  endtask

  // All three resets at once across a TAP read, with counts and a changed
  // SCRATCH behind them. Everything must come back at its reset value and
  // work at once.
  task automatic sweep_all_resets();
    logic [63:0] captured;
    logic [15:0] value;
    pair_t pair;
    int found;
    int misses_before;
    string failed;
    found = 0;
    failed = "";
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < TAP_OFFSETS; offset++) begin
        misses_before = misses;
        pair = make_pair(CASE_CLEAN, 0, 8'h70);
        pair.bad_crc = 1;
        pair.length = HEADER_BYTES;
        void'(u_lanes.add_pair(offset, pair));
        ring_write(REG_SCRATCH, 16'h5A00 + offset);
        wait_lanes(200, "reset_sweep all");
        u_tap.scan_dr(24, {40'h0, 2'b00, REG_COUNTERS + HEADER_ERRORS, 16'h0000}, captured, 1);

        // Pulse all three at their minimum lengths, tms high at the release
        fork
          begin
            fork
              u_tap.idle(20);
            join_none
            repeat (offset) @(posedge tck);
            if (phase == 1) @(negedge tck);
            #1.0;
            disable fork;
          end
        join
        u_tap.tms_high();
        fork
          pulse_core_reset(core_reset_min());
          pulse_ring_reset(ring_reset_min());
          pulse_tap_reset(tap_reset_min());
        join
        u_tap.after_reset();
        #0.5;
        u_tap.first_edge_idle();
        u_tap.load_ir(IR_RING);

        // Check the reset values through the ring and the TAP
        wait_ring(20);
        expect_ring_state($sformatf("reset_sweep all %s+%0d", phase_name(phase), offset));
        expect_register(REG_STATUS, 16'h0000, $sformatf("reset_sweep all %s+%0d", phase_name(phase), offset));
        ring_read(REG_COUNTERS + HEADER_ERRORS, value);
        if (value !== 16'h0000) miss($sformatf("reset_sweep all %s+%0d: HEADER_ERRORS 0x%04h after rst_n", phase_name(phase), offset, value));
        tap_ring(0, REG_SCRATCH, 16'h0, 16'h0000, $sformatf("reset_sweep all %s+%0d", phase_name(phase), offset));
        if (misses != misses_before) begin
          found++;
          failed = {failed, $sformatf(" %s+%0d", phase_name(phase), offset)};
        end
      end
    end
    sweep_result("all three resets across a TAP read", 2 * TAP_OFFSETS, found, failed);
  endtask

  // A captured BIST result is either done = 0 with pass = 0 or done = 1 with
  // the pass bits of the run, all set with the kit's good macro model
  function automatic bit bist_result_good(logic [17:0] result);
    return !$isunknown(result) && (result[17:1] == 17'h0 || result[17:1] == {16'hFFFF, 1'b1});
  endfunction

  function automatic string bist_result_text(logic [17:0] result);
    return $sformatf("done %b, pass bits 0x%04h", result[1], result[17:2]);
  endfunction

  // Stop tck low and start it again 26 ns after a clk edge. Every BIST run of
  // the sweep then meets the same tck phase, so its done rises at the same
  // tck edge after the request.
  task automatic align_tck();
    tck_held = 1;
    @(negedge tck);
    @(posedge clk);
    #1.0;
    tck_held = 0;
  endtask

  // Request BIST at the fixed tck phase and return at the edge that loads
  // the request, with the result that the scan captured before it
  task automatic bist_aligned_request(output logic [17:0] result);
    align_tck();
    bist_scan(1'b1, result);
  endtask

  // Judge a capture of the BIST result made with no reset in the run
  function automatic void judge_bist_capture(logic [17:0] result, string where, inout int found, inout string failed);
    if (bist_result_good(result)) return;
    found++;
    failed = {failed, " ", where};
    progress($sformatf("reset_sweep: Capture-DR %s, no reset: %s", where, bist_result_text(result)));
  endfunction

  // Find the first tck edge after the request whose Capture-DR shows done.
  // One run polls with one scan after another, and runs with one capture
  // each then halve the interval.
  task automatic find_bist_done_edge(output int done_edge);
    logic [17:0] result;
    int not_done;
    int middle;
    int runs;
    int captures;
    int found;
    string failed;
    found = 0;
    failed = "";

    // Poll until done
    bist_aligned_request(result);
    judge_bist_capture(result, "before the request", found, failed);
    captures = 1;
    done_edge = SCAN_CAPTURE_EDGE;
    forever begin
      bist_scan(1'b1, result);
      judge_bist_capture(result, $sformatf("%0d edges after the request", done_edge), found, failed);
      captures++;
      if (result[1] === 1'b1) break;
      if (done_edge > 1800) abandon("reset_sweep: BIST not done 1800 tck edges after its request");
      done_edge += BIST_SCAN_EDGES;
    end
    bist_scan(1'b0, result);
    judge_bist_capture(result, "after the request cleared", found, failed);
    captures++;
    not_done = done_edge - BIST_SCAN_EDGES;
    runs = 1;

    // Halve the interval
    while (done_edge - not_done > 1) begin
      middle = (not_done + done_edge) / 2;
      bist_aligned_request(result);
      judge_bist_capture(result, "before the request", found, failed);
      u_tap.idle(middle - SCAN_CAPTURE_EDGE);
      bist_scan(1'b0, result);
      judge_bist_capture(result, $sformatf("%0d edges after the request", middle), found, failed);
      captures += 2;
      if (result[1] === 1'b1) done_edge = middle;
      else not_done = middle;
      runs++;
    end
    progress($sformatf("reset_sweep: done first seen at Capture-DR %0d tck edges after the BIST request (%0d runs)",
                       done_edge, runs));
    sweep_result("BIST result without a reset", captures, found, failed);
  endtask

  // rst_n across the TAP's take of the BIST result. Capture-DR shows done
  // from the third edge after it rises, so done rises in the fourth tck
  // period before the done edge. The resets step through that period and
  // the four after it, less than a clk cycle apart and in both tck phases. Each run captures
  // the register at one of the first four tck edges after rst_n falls, and
  // every pairing of period and capture edge occurs. A failed case is listed
  // as its offset in ns from the done edge and its capture edge.
  task automatic sweep_core_reset_bist();
    logic [17:0] result;
    logic [17:0] settled;
    int done_edge;
    int reset_edge;
    int capture;
    real delay;
    real offset;
    bit wrong;
    int found;
    string failed;
    found = 0;
    failed = "";
    u_tap.load_ir(IR_MBIST);
    find_bist_done_edge(done_edge);
    for (int step = 0; step < BIST_PERIODS * BIST_STEPS; step++) begin
      reset_edge = done_edge - (BIST_PERIODS - 1) + step / BIST_STEPS;
      delay = 1.0 + (step % BIST_STEPS) * TCK_PERIOD / BIST_STEPS;
      offset = (reset_edge - done_edge) * TCK_PERIOD + delay;
      capture = 1 + step % BIST_CAPTURES;
      wrong = 0;
      bist_aligned_request(result);
      if (!bist_result_good(result)) begin
        wrong = 1;
        progress($sformatf("reset_sweep: MBIST register before the run for rst_n at %0.1f ns: %s",
                           offset, bist_result_text(result)));
      end

      // Pulse rst_n after a tck edge and capture at a later edge
      fork
        begin
          repeat (reset_edge) @(posedge tck);
          #(delay);
          pulse_core_reset(core_reset_min());
        end
        begin
          u_tap.idle(reset_edge + capture - SCAN_CAPTURE_EDGE);
          bist_scan(1'b0, result);
        end
      join
      // The capture at the first tck edge after rst_n falls is undefined, and
      // from the second the register must read done = 0 and pass = 0
      if (capture >= 2 && result[17:1] !== 17'h0) begin
        wrong = 1;
        progress($sformatf("reset_sweep: rst_n at %0.1f ns from the done edge, Capture-DR at tck edge %0d after it: %s",
                           offset, capture, bist_result_text(result)));
      end

      // Read the result again once the TAP has settled
      bist_scan(1'b0, settled);
      if (settled[17:1] !== 17'h0) begin
        wrong = 1;
        progress($sformatf("reset_sweep: rst_n at %0.1f ns from the done edge: MBIST register reads %s afterwards",
                           offset, bist_result_text(settled)));
      end
      if (wrong) begin
        found++;
        failed = {failed, $sformatf(" %0.1f/%0d", offset, capture)};
      end
    end
    sweep_result("rst_n across the BIST result", BIST_PERIODS * BIST_STEPS, found, failed);
  endtask

  task automatic run_reset_sweep();
    power_up(0);
    u_tap.load_ir(IR_RING);
    sweep_ring_reset_tap_result();
    sweep_tap_reset_ring_command();
    sweep_core_reset_counters();
    sweep_ring_reset_config();
    sweep_all_resets();
    sweep_core_reset_bist();
    wait_ring(20);
    expect_ring_state("reset_sweep end");
    expect_register(REG_STATUS, 16'h0000, "reset_sweep end");
  endtask
