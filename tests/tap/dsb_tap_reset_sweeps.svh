// Reset sweeps across the TAP access and the core exchange

  // Handshake of the TAP access as the top-level nets show it
  realtime request_rise_time = -1.0;
  realtime request_fall_time = -1.0;
  realtime ack_fall_time = -1.0;

  always @(posedge dut.tap_ring_request) request_rise_time = $realtime;
  always @(negedge dut.tap_ring_request) request_fall_time = $realtime;
  always @(negedge dut.tap_ring_ack) ack_fall_time = $realtime;

  // Case lists for the summary lines
  function automatic string add_case(string list, int count, string name);
    if (count <= 12) return {list, " ", name};
    if (count == 13) return {list, " ..."};
    return list;
  endfunction

  // Names picked by a flag, as strings so that no simulator pads the shorter one
  function automatic string pick(bit flag, string when_set, string when_clear);
    if (flag) return when_set;
    return when_clear;
  endfunction

  function automatic realtime next_ring_edge(realtime after);
    realtime edge_time;
    edge_time = ring_rise_time;
    while (edge_time <= after) edge_time += ring_period;
    return edge_time;
  endfunction

  //--------------------------------------------------------------------------
  // ring_rst_n across a TAP access

  localparam real SWEEP_TCK_PERIOD = 1000.0;
  localparam int RELEASE_RING_CYCLES = 40;

  // Scans shift at the rated tck, and tck runs at 1 MHz from the rising edge
  // that enters Update-DR until the next scan. The generator has already
  // timed the falling edge in Update-DR at the rated half period.
  task automatic sweep_scan(input logic [23:0] value, output logic [63:0] captured, output realtime issue_time);
    tck_period = TCK_PERIOD;
    u_tap.scan_dr(24, {40'h0, value}, captured, 1);
    tck_period = SWEEP_TCK_PERIOD;
    issue_time = $realtime + TCK_PERIOD / 2.0;
  endtask

  // Time the access with no reset: from the issuing edge until the TAP can
  // have seen the acknowledge fall
  task automatic tap_access_span(input bit write, output int ring_cycles);
    logic [63:0] captured;
    realtime issue_time;
    realtime end_time;
    sweep_scan({write, 1'b0, REG_SCRATCH, 16'h0000}, captured, issue_time);
    u_tap.idle(12);
    end_time = ack_fall_time + 3.0 * tck_period;
    if (ack_fall_time < issue_time) abandon("reset_sweeps: the timing access never finished its handshake");
    ring_cycles = int'($ceil((end_time - issue_time) / ring_period));
    progress($sformatf("reset_sweeps: a TAP %s spans %0d ring_clk cycles, request %0.1f ns to %0.1f ns, acknowledge low at %0.1f ns after the issuing edge",
                       pick(write, "write", "read"), ring_cycles, request_rise_time - issue_time,
                       request_fall_time - issue_time, ack_fall_time - issue_time));
    ring_applied({write, 1'b0, REG_SCRATCH, 16'h0000});
  endtask

  // One sweep: each case is loaded by a full scan, whose next scan captures
  // its result and loads the following case
  task automatic sweep_ring_reset_tap(input bit write, input bit stop_tck);
    logic [63:0] captured;
    logic [23:0] command;
    logic [23:0] next;
    logic [23:0] wanted;
    logic [15:0] before_value;
    logic [15:0] next_before;
    logic [15:0] written;
    logic [15:0] value;
    realtime update_time;
    realtime issue_time;
    realtime case_issue;
    realtime reset_time;
    realtime release_time;
    int span;
    int edges;
    int failed;
    int taken;
    bit took;
    bit good;
    string kind;
    string list;

    kind = $sformatf("ring_rst_n across a TAP %s, tck %s", pick(write, "write", "read"), pick(stop_tck, "stopped across the reset", "at 1 MHz"));
    tap_access_span(write, span);
    span += 2;
    failed = 0;
    taken = 0;
    list = "";

    // Load the first case
    before_value = 16'h8000 | 16'(random_word());
    ring_write(REG_SCRATCH, before_value);
    written = 16'h4000 | 16'(random_word());
    command = {write, 1'b0, REG_SCRATCH, write ? written : 16'h0000};
    sweep_scan(command, captured, issue_time);

    for (int offset = 0; offset <= span; offset++) begin
      // Place the reset in ring_clk cycle offset after the issuing edge
      update_time = $realtime;
      case_issue = issue_time;
      reset_time = next_ring_edge(issue_time) + offset * ring_period + 3.0 + 7.0 * (offset % 5);
      release_time = reset_time + ring_reset_length();
      if (stop_tck) begin
        tck_stop_from = reset_time;
        tck_stop_until = release_time + RELEASE_RING_CYCLES * ring_period;
      end
      edges = int'($ceil((release_time - update_time) / SWEEP_TCK_PERIOD)) + 5;
      fork
        u_tap.idle(edges);
        begin
          wait_until(reset_time);
          took = dut.tap_ring_request === 1'b0 && request_fall_time > update_time;
          ring_rst_n = 1'b0;
          wait_until(release_time);
          ring_rst_n = 1'b1;
          ring_values_reset();
        end
      join
      if (took) taken++;

      // Capture the result and load the next case, checking SCRATCH on the ring in between
      next_before = 16'h8000 | 16'(random_word());
      written = 16'h4000 | 16'(random_word());
      next = (offset == span) ? {2'b00, REG_ID, 16'h0000} : {write, 1'b0, REG_SCRATCH, write ? written : 16'h0000};
      fork
        sweep_scan(next, captured, issue_time);
        begin
          repeat (4) @(posedge tck);
          ring_read(REG_SCRATCH, value);
          if (offset != span) ring_write(REG_SCRATCH, next_before);
        end
      join

      // Judge the outcome by the reset table
      good = 1;
      if (write) begin
        wanted = {1'b1, 1'b0, REG_SCRATCH, 16'h0000};
        if (!outcome("ring_reset_write_result", captured[23:0] === wanted)) good = 0;
        if (!outcome("ring_reset_written_scratch", value === (took ? 16'h0000 : command[15:0]))) good = 0;
      end else begin
        wanted = {1'b1, 1'b0, REG_SCRATCH, took ? before_value : 16'h0000};
        if (!outcome("ring_reset_read_result", captured[23:0] === wanted)) good = 0;
      end
      if (!good) begin
        failed++;
        list = add_case(list, failed, $sformatf("%0d", offset));
        finding(kind, $sformatf("reset in ring_clk cycle %0d, %0.1f ns after the issuing edge, request %s: Capture-DR 0x%06h, expected 0x%06h, SCRATCH 0x%04h (before 0x%04h, written 0x%04h)",
                                offset, reset_time - case_issue, pick(took, "already fallen", "still high"), captured[23:0], wanted,
                                value, before_value, write ? command[15:0] : 16'h0000));
      end
      before_value = next_before;
      command = next;
    end
    u_tap.idle(8);
    scratch_value = value;
    if (failed == 0) progress($sformatf("reset_sweeps: %s passed in all %0d cycles (the TAP had taken the acknowledge in %0d)", kind, span + 1, taken));
    else progress($sformatf("reset_sweeps: %s failed in %0d of %0d cycles:%s", kind, failed, span + 1, list));
  endtask

  //--------------------------------------------------------------------------
  // rst_n across the exchange between the core and the node

  localparam logic [15:0] EXCHANGE_LIMITS [2] = '{16'h0000, 16'h0F0F};
  localparam int EXCHANGE_PHASES = 4;

  realtime take_time = -1.0;
  bit      exchange_armed = 0;
  logic [15:0] previous_idle_limit = IDLE_LIMIT_RESET;

  // The core takes only the reset value, in its reset, or a value the node held
  always @(dut.cfg_idle_limit) begin
    take_time = $realtime;
    if (exchange_armed) begin
      if (dut.cfg_idle_limit === IDLE_LIMIT_RESET) begin
        if (rst_n !== 1'b0) finding("configuration", $sformatf("core took IDLE_LIMIT 0x0100 out of reset, node holds 0x%04h", idle_limit_value));
      end else if (dut.cfg_idle_limit !== idle_limit_value && dut.cfg_idle_limit !== previous_idle_limit) begin
        finding("configuration", $sformatf("core took IDLE_LIMIT 0x%04h, node holds 0x%04h", dut.cfg_idle_limit, idle_limit_value));
      end
    end
  end

  always @(dut.cfg_enable) begin
    if (exchange_armed && dut.cfg_enable !== 1'b1) finding("configuration", $sformatf("core took ENABLE %b, node holds 1", dut.cfg_enable));
  end

  task automatic send_headers(input int bad, input int good, input int tid);
    pair_t pair;
    for (int lane = 0; lane < bad + good; lane++) begin
      pair = make_pair(CASE_CLEAN, lane, tid);
      pair.bad_crc = lane < bad;
      pair.length = HEADER_BYTES;
      void'(u_lanes.add_pair(lane, pair));
    end
  endtask

  // Bound of the exchange, from the moment a side leaves reset
  function automatic real exchange_bound();
    return 16.0 * ring_period + 8.0 * clk_period;
  endfunction

  // Wait for the core to work with a value, at most for a limit
  task automatic wait_core_config(input logic enable, input logic [15:0] limit, input real limit_ns, output bit taken);
    realtime deadline;
    deadline = $realtime + limit_ns;
    taken = 0;
    while ($realtime < deadline) begin
      if (dut.cfg_enable === enable && dut.cfg_idle_limit === limit) begin
        taken = 1;
        break;
      end
      @(dut.cfg_enable or dut.cfg_idle_limit or posedge ring_clk);
    end
  endtask

  // Each case writes a new IDLE_LIMIT and, once the core has taken it, counts
  // one more bad header and pulses rst_n for its minimum in ring_clk cycle
  // offset after the take, at a random clk phase in that cycle. A counter read
  // is served across the reset. The core must then work with IDLE_LIMIT again,
  // and the counters and STATUS must be current, within the exchange bound of
  // the core leaving reset.
  task automatic sweep_core_reset_exchange(input int cycles, input int phases);
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] limit;
    logic [15:0] across;
    int count;
    int previous_count;
    int failed;
    int late_takes;
    int cleared;
    int cases;
    int index;
    realtime first_edge;
    realtime reset_time;
    realtime release_time;
    realtime read_start;
    realtime current_time;
    real phase;
    bit taken;
    bit good;
    string list;
    string kind;
    string problem;

    kind = "rst_n across the core exchange";
    cases = cycles * phases;
    failed = 0;
    late_takes = 0;
    cleared = 0;
    list = "";
    progress($sformatf("reset_sweeps: %s, ring_clk %0.1f ns, clk %0.3f ns, rst_n %0.1f ns, %0d ring_clk cycles with %0d clk phases each",
                       kind, ring_period, clk_period, core_reset_length(), cycles, phases));

    // Start with one bad header counted and a half filling
    ring_write(REG_IDLE_LIMIT, 16'h0000);
    send_headers(1, 1, 8'h40);
    wait_ring(20);
    previous_count = 1;
    exchange_armed = 1;

    for (int offset = 0; offset < cycles; offset++) begin
      for (int step = 0; step < phases; step++) begin
        index = offset * phases + step;
        case_begin($sformatf("%s, ring_clk cycle %0d, phase %0d", kind, offset, step), 200.0 * ring_period);
        problem = "";

        // Write a new IDLE_LIMIT and wait for the core to take it. The core
        // may take it before the write's reply has come back.
        limit = EXCHANGE_LIMITS[(index + 1) % 2];
        previous_idle_limit = limit;
        ring_write(REG_IDLE_LIMIT, limit);
        wait_core_config(1'b1, limit, 2.0 * exchange_bound() + 4.0 * ring_period, taken);
        if (!taken) begin
          failed++;
          list = add_case(list, failed, $sformatf("%0d.%0d", offset, step));
          finding(kind, $sformatf("ring_clk cycle %0d: the core never took IDLE_LIMIT 0x%04h", offset, limit));
          case_end();
          continue;
        end
        previous_idle_limit = limit;
        current_time = $realtime;

        // Count one more bad header in the core after the take
        send_headers(1, 0, 8'h41);

        // Pulse rst_n in ring_clk cycle offset after the take, with a counter read across it
        first_edge = next_ring_edge(current_time);
        phase = random_below(int'(ring_period * 1000.0)) / 1000.0;
        reset_time = first_edge + offset * ring_period + phase;
        release_time = reset_time + core_reset_length();
        read_start = reset_time - 2.0 * ring_period;
        if (read_start < $realtime) read_start = $realtime;
        fork
          begin
            wait_until(reset_time);
            rst_n = 1'b0;
            wait_until(release_time);
            rst_n = 1'b1;
          end
          begin
            wait_until(read_start);
            ring_read(REG_COUNTERS + HEADER_ERRORS, across);
          end
        join

        // The read across the reset shows the node's copy, which is the
        // count before or after the last header. The node serves a read
        // about three ring_clk cycles after it starts, so the cleared
        // counters may show only where that is two cycles or more after the
        // core left reset, time for a whole transfer.
        good = 1;
        if (across === 16'h0000 && read_start + ring_period > release_time + 3.0 * clk_period) begin
          cleared++;
        end else if (across !== 16'(previous_count) && across !== 16'(previous_count + 1)) begin
          good = 0;
          problem = $sformatf("HEADER_ERRORS read 0x%04h across the reset, not %0d or %0d", across, previous_count, previous_count + 1);
        end

        // Count new headers once the core is out of reset, and open half 0
        wait_clk(4);
        count = 1 + index % 2;
        send_headers(count, 1, 8'h42);

        // The core works with IDLE_LIMIT again within the bound of leaving reset
        wait_until(release_time + 3.0 * clk_period + exchange_bound() + 1.0);
        if (dut.cfg_idle_limit !== limit || dut.cfg_enable !== 1'b1) begin
          good = 0;
          late_takes++;
          problem = {problem, (problem == "") ? "" : ", ",
                     $sformatf("core has IDLE_LIMIT 0x%04h and ENABLE %b at the bound, node holds 0x%04h and 1", dut.cfg_idle_limit, dut.cfg_enable, limit)};
        end

        // Read the counter and STATUS, both current by now
        ring_read(REG_COUNTERS + HEADER_ERRORS, value);
        if (value !== 16'(count)) begin
          good = 0;
          problem = {problem, (problem == "") ? "" : ", ", $sformatf("HEADER_ERRORS 0x%04h after, expected %0d", value, count)};
        end
        if (index % 2 == 0) begin
          ring_read(REG_STATUS, status);
          if (status !== 16'h0001) begin
            good = 0;
            problem = {problem, (problem == "") ? "" : ", ", $sformatf("STATUS 0x%04h, expected 0x0001", status)};
          end
        end
        if (!good) begin
          failed++;
          list = add_case(list, failed, $sformatf("%0d.%0d", offset, step));
          finding(kind, $sformatf("rst_n in ring_clk cycle %0d after the take, %0.1f ns into it: %s", offset, phase, problem));
        end
        previous_count = count;
        case_end();
      end
      if (offset % 5 == 4 || offset == cycles - 1) progress($sformatf("reset_sweeps: %s, %0d of %0d cases done, %0d failed", kind, index + 1, cases, failed));
    end
    exchange_armed = 0;
    progress($sformatf("reset_sweeps: %s, cleared counters read across the reset in %0d cases, served two ring_clk cycles after the core left reset", kind, cleared));
    if (failed == 0) progress($sformatf("reset_sweeps: %s passed in all %0d cases", kind, cases));
    else progress($sformatf("reset_sweeps: %s failed in %0d of %0d cases (core late in %0d):%s", kind, failed, cases, late_takes, list));
  endtask

  //--------------------------------------------------------------------------
  // ring_rst_n across the exchange from the node to the core

  logic [15:0] old_limit;
  logic [15:0] new_limit;
  bit          new_allowed = 0;
  bit          config_armed = 0;
  bit          reset_seen = 0;
  realtime     node_free_time = 0.0;
  int          config_misses = 0;
  string       config_problem = "";
  int          early_resets = 0;
  int          reverts = 0;
  int          foreign_values = 0;

  // Sample what the core works with at each falling clk edge, half a period
  // after its registers change
  always @(negedge clk) begin
    logic [16:0] current;
    if (config_armed) begin
      current = {dut.cfg_enable, dut.cfg_idle_limit};
      if (current === {1'b1, IDLE_LIMIT_RESET}) begin
        if (!reset_seen && $realtime < node_free_time) begin
          config_misses++;
          early_resets++;
          if (config_problem == "") config_problem = $sformatf("core took the reset values at %0.1f ns, before the node left reset", $realtime);
        end
        reset_seen = 1;
      end else if (reset_seen) begin
        config_misses++;
        reverts++;
        if (config_problem == "") config_problem = $sformatf("core went back from the reset values to ENABLE %b, IDLE_LIMIT 0x%04h", current[16], current[15:0]);
      end else if (current !== {1'b0, old_limit} && !(new_allowed && current === {1'b0, new_limit})) begin
        config_misses++;
        foreign_values++;
        if (config_problem == "") config_problem = $sformatf("core took ENABLE %b, IDLE_LIMIT 0x%04h", current[16], current[15:0]);
      end
    end
  end

  // Each case sets CONTROL.ENABLE to 0 and an IDLE_LIMIT that the core takes,
  // then writes a new IDLE_LIMIT and pulses ring_rst_n for its minimum in
  // ring_clk cycle offset from the first byte of that write. The core must
  // keep the old pair or take the new one, and take the reset values only
  // from a transfer after the node leaves reset, within the exchange bound.
  task automatic sweep_ring_reset_exchange(input int cycles, input int phases);
    logic [7:0] bytes [$];
    logic [7:0] received [$];
    realtime start_edge;
    realtime reset_time;
    realtime release_time;
    realtime deadline;
    real phase;
    int failed;
    int late;
    int kept;
    int took_new;
    int cases;
    int early_before;
    int reverts_before;
    int foreign_before;
    bit taken;
    bit saw_new;
    bit at_bound;
    string list;
    string kind;

    kind = "ring_rst_n across the node exchange";
    failed = 0;
    late = 0;
    kept = 0;
    took_new = 0;
    cases = 0;
    list = "";
    progress($sformatf("reset_sweeps: %s, ring_clk %0.1f ns, clk %0.1f ns, ring_rst_n %0.1f ns, %0d ring_clk cycles with %0d clk phases each",
                       kind, ring_period, clk_period, ring_reset_length(), cycles, phases));

    for (int offset = 0; offset < cycles; offset++) begin
      for (int step = 0; step < phases; step++) begin
        cases++;
        case_begin($sformatf("%s, ring_clk cycle %0d, phase %0d", kind, offset, step), 200.0 * ring_period + 60.0 * clk_period);

        // Give the core a known pair to work with
        old_limit = 16'h2000 | 16'(random_word() & 16'h0FFF);
        new_limit = 16'h4000 | 16'(random_word() & 16'h0FFF);
        ring_write(REG_CONTROL, 16'h0000);
        ring_write(REG_IDLE_LIMIT, old_limit);
        wait_core_config(1'b0, old_limit, 40.0 * ring_period + 20.0 * clk_period, taken);
        if (!taken) begin
          failed++;
          list = add_case(list, failed, $sformatf("%0d.%0d", offset, step));
          finding(kind, $sformatf("ring_clk cycle %0d: the core did not take ENABLE 0 and IDLE_LIMIT 0x%04h in 40 ring_clk and 20 clk cycles", offset, old_limit));
          ring_rst_n = 1'b0;
          #(ring_reset_length());
          ring_rst_n = 1'b1;
          ring_values_reset();
          wait_until($realtime + 2.0 * exchange_bound());
          case_end();
          continue;
        end

        // Write the new limit with ring_rst_n pulsed across the write or the exchange after it
        @(posedge ring_clk);
        #1;
        start_edge = next_ring_edge($realtime);
        phase = random_below(int'(ring_period * 1000.0)) / 1000.0;
        reset_time = start_edge + offset * ring_period + phase;
        release_time = reset_time + ring_reset_length();
        node_free_time = release_time + 2.0 * ring_period;
        new_allowed = 0;
        reset_seen = 0;
        config_problem = "";
        config_misses = 0;
        early_before = early_resets;
        reverts_before = reverts;
        foreign_before = foreign_values;
        config_armed = 1;
        bytes = '{8'h00, {2'b10, REG_IDLE_LIMIT}, new_limit[15:8], new_limit[7:0], 8'h00};
        fork
          u_ring.exchange(bytes, received, 0);
          begin
            wait_until(start_edge + 4.0 * ring_period);
            if ($realtime < reset_time) new_allowed = 1;
          end
          begin
            wait_until(reset_time);
            ring_rst_n = 1'b0;
            wait_until(release_time);
            ring_rst_n = 1'b1;
            ring_values_reset();
          end
        join

        // The reset values reach the core within the bound of the node leaving reset
        deadline = release_time + 3.0 * ring_period + exchange_bound() + 1.0;
        saw_new = 0;
        while ($realtime < deadline) begin
          @(negedge clk or posedge ring_clk);
          if (dut.cfg_idle_limit === new_limit) saw_new = 1;
        end
        at_bound = {dut.cfg_enable, dut.cfg_idle_limit} === {1'b1, IDLE_LIMIT_RESET};
        if (!outcome("node_exchange_reset_values_at_bound", at_bound)) begin
          late++;
          config_misses++;
          if (config_problem == "") config_problem = $sformatf("core has ENABLE %b, IDLE_LIMIT 0x%04h at the bound, %0.1f ns after ring_rst_n rose",
                                                               dut.cfg_enable, dut.cfg_idle_limit, deadline - release_time);
        end
        wait_clk(2);
        config_armed = 0;
        void'(outcome("node_exchange_no_early_reset_values", early_resets == early_before));
        void'(outcome("node_exchange_no_return_from_reset_values", reverts == reverts_before));
        void'(outcome("node_exchange_no_other_values", foreign_values == foreign_before));
        if (saw_new) took_new++;
        else kept++;
        if (config_misses != 0) begin
          failed++;
          list = add_case(list, failed, $sformatf("%0d.%0d", offset, step));
          finding(kind, $sformatf("ring_rst_n in ring_clk cycle %0d of the write, %0.1f ns into it: %s (old 0x%04h, new 0x%04h)",
                                  offset, phase, config_problem, old_limit, new_limit));
        end
        case_end();
      end
      if (offset % 50 == 49 || offset == cycles - 1) progress($sformatf("reset_sweeps: %s, %0d of %0d cases done, %0d failed", kind, cases, cycles * phases, failed));
    end
    if (failed == 0) progress($sformatf("reset_sweeps: %s passed in all %0d cases (new limit taken in %0d, old kept in %0d)", kind, cases, took_new, kept));
    else progress($sformatf("reset_sweeps: %s failed in %0d of %0d cases:%s", kind, failed, cases, list));
    if (failed != 0) progress($sformatf("reset_sweeps: %s, reset values late at the bound in %0d cases, taken before the node left reset %0d times, left again %0d times, other values taken %0d times",
                                        kind, late, early_resets, reverts, foreign_values));
  endtask

  task automatic run_reset_sweeps();
    int cycles;
    int phases;
    int parts;
    if (!$value$plusargs("parts=%d", parts)) parts = 7;

    // TAP access with tck at 1 MHz and ring_clk at 25 MHz
    power_up();
    if (parts & 1) begin
      set_clocks(SWEEP_TCK_PERIOD, RING_PERIOD);
      u_tap.load_ir(IR_RING);
      sweep_ring_reset_tap(0, 0);
      sweep_ring_reset_tap(1, 0);
      sweep_ring_reset_tap(0, 1);
      sweep_ring_reset_tap(1, 1);
    end

    // Core exchange with ring_clk at 1 MHz and clk at 140 MHz
    if (parts & 2) begin
      set_clocks(TCK_PERIOD, 1000.0);
      wait_ring(20);
      if (!$value$plusargs("cycles=%d", cycles)) cycles = int'($ceil((16.0 * ring_period + 8.0 * clk_period) / ring_period)) + 3;
      if (!$value$plusargs("phases=%d", phases)) phases = EXCHANGE_PHASES;
      sweep_core_reset_exchange(cycles, phases);
    end

    // Node exchange with clk at 1 MHz and ring_clk at 25 MHz
    if (parts & 4) begin
      clk_period = 1000.0;
      set_clocks(TCK_PERIOD, RING_PERIOD);
      wait_clk(4);
      if (!$value$plusargs("cycles=%d", cycles)) cycles = int'($ceil((16.0 * ring_period + 11.0 * clk_period) / ring_period)) + 8;
      if (!$value$plusargs("phases=%d", phases)) phases = EXCHANGE_PHASES;
      sweep_ring_reset_exchange(cycles, phases);
    end
  endtask
