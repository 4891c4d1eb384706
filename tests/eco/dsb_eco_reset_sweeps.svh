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
    if (release_rules == 11) issue_time += SWEEP_TCK_PERIOD / 2.0;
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
          #(reset_time - $realtime);
          took = dut.tap_ring_request === 1'b0 && request_fall_time > update_time;
          ring_rst_n = 1'b0;
          #(release_time - $realtime);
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

      // Judge the outcome by the table of the release
      good = 1;
      if (write) begin
        wanted = {1'b1, 1'b0, REG_SCRATCH, 16'h0000};
        if (captured[23:0] !== wanted) good = 0;
        if (release_rules == 11) begin
          if (value !== 16'h0000 && value !== command[15:0]) good = 0;
        end else begin
          if (value !== (took ? 16'h0000 : command[15:0])) good = 0;
        end
      end else begin
        wanted = {1'b1, 1'b0, REG_SCRATCH, took ? before_value : 16'h0000};
        if (release_rules == 11) begin
          if (captured[23:0] !== {1'b1, 1'b0, REG_SCRATCH, before_value} && captured[23:0] !== {1'b1, 1'b0, REG_SCRATCH, 16'h0000}) good = 0;
        end else if (captured[23:0] !== wanted) begin
          good = 0;
        end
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

  task automatic sweep_core_reset_exchange(input int window);
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] limit;
    logic [15:0] across;
    int count;
    int previous_count;
    int failed;
    int late_takes;
    int served_in_reset;
    int showed_cleared;
    realtime written_time;
    realtime reset_time;
    realtime release_time;
    realtime longest_take;
    realtime served_time;
    bit in_reset;
    bit good;
    string list;
    string kind;

    kind = "rst_n across the core exchange";
    failed = 0;
    late_takes = 0;
    served_in_reset = 0;
    showed_cleared = 0;
    longest_take = 0.0;
    list = "";

    // Start with one bad header counted and a half filling
    ring_write(REG_IDLE_LIMIT, 16'h0000);
    send_headers(1, 1, 8'h40);
    wait_ring(20);
    previous_count = 1;
    exchange_armed = 1;

    for (int offset = 0; offset < window; offset++) begin
      // Write a new IDLE_LIMIT and wait for the core to take it
      limit = EXCHANGE_LIMITS[(offset + 1) % 2];
      previous_idle_limit = idle_limit_value;
      ring_write(REG_IDLE_LIMIT, limit);
      written_time = $realtime;
      count = 0;
      while (dut.cfg_idle_limit !== limit && count < 20 * 115) begin
        @(posedge clk);
        count++;
      end
      if (dut.cfg_idle_limit !== limit) begin
        finding(kind, $sformatf("core never took IDLE_LIMIT 0x%04h", limit));
        continue;
      end
      if (take_time - written_time > longest_take) longest_take = take_time - written_time;
      previous_idle_limit = limit;

      // Count one more bad header in the core after the take
      send_headers(1, 0, 8'h41);

      // Pulse rst_n offset clk cycles after the take, with a counter read across it
      reset_time = take_time + offset * clk_period + 0.5;
      release_time = reset_time + core_reset_length();
      fork
        begin
          #(reset_time - $realtime);
          rst_n = 1'b0;
          #(release_time - $realtime);
          rst_n = 1'b1;
        end
        begin
          if (reset_time - 2.0 * ring_period > $realtime) #(reset_time - 2.0 * ring_period - $realtime);
          served_time = $realtime + 3.0 * ring_period;
          ring_read(REG_COUNTERS + HEADER_ERRORS, across);
        end
      join

      // The read across the reset shows the node's copy, or the cleared counters
      // once a transfer after the reset has happened, which needs the core out of reset
      good = 1;
      in_reset = served_time < release_time - ring_period;
      if (in_reset) served_in_reset++;
      if (across !== 16'(previous_count) && across !== 16'(previous_count + 1)) begin
        if (across !== 16'h0000 || in_reset) good = 0;
        else showed_cleared++;
      end

      // Count new headers once the core is out of reset, and open half 0
      wait_clk(4);
      count = 1 + offset % 2;
      send_headers(count, 1, 8'h42);

      // The core works with IDLE_LIMIT again within 16 ring_clk cycles, plus
      // 8 clk cycles for release 1.2, of leaving reset
      #(16.0 * ring_period + 3.0 * clk_period + ((release_rules == 12) ? 8.0 * clk_period : 0.0) + 1.0 - ($realtime - release_time));
      if (dut.cfg_idle_limit !== limit) begin
        good = 0;
        late_takes++;
      end

      // Read the counter and STATUS, served more than 16 ring_clk cycles after the count
      ring_read(REG_COUNTERS + HEADER_ERRORS, value);
      if (value !== 16'(count)) good = 0;
      if (offset % 4 == 0) begin
        ring_read(REG_STATUS, status);
        if (status !== 16'h0001) good = 0;
      end else begin
        status = 16'h0001;
      end
      if (!good) begin
        failed++;
        list = add_case(list, failed, $sformatf("%0d", offset));
        finding(kind, $sformatf("rst_n %0d clk cycles after the take: HEADER_ERRORS read 0x%04h across (copy %0d), 0x%04h after (expected %0d), STATUS 0x%04h, IDLE_LIMIT in the core 0x%04h (expected 0x%04h)",
                                offset, across, previous_count, value, count, status, dut.cfg_idle_limit, limit));
      end
      previous_count = count;
      if (offset % 100 == 99) progress($sformatf("reset_sweeps: %s, %0d of %0d offsets done, %0d failed", kind, offset + 1, window, failed));
    end
    exchange_armed = 0;
    progress($sformatf("reset_sweeps: the core took a new IDLE_LIMIT at most %0.1f ns after the write returned", longest_take));
    if (longest_take + 3.0 * ring_period > window * clk_period) finding(kind, $sformatf("the sweep of %0.1f ns is shorter than the longest take, %0.1f ns", window * clk_period, longest_take));
    if (failed == 0) progress($sformatf("reset_sweeps: %s passed in all %0d clk cycles (cleared counters shown across the reset in %0d)", kind, window, showed_cleared));
    else progress($sformatf("reset_sweeps: %s failed in %0d of %0d clk cycles (IDLE_LIMIT late in %0d):%s", kind, failed, window, late_takes, list));
    progress($sformatf("reset_sweeps: %0d of the reads across rst_n were served while it was low", served_in_reset));
  endtask

  task automatic run_reset_sweeps();
    int window;
    int parts;
    if (!$value$plusargs("parts=%d", parts)) parts = 3;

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

    // Core exchange with ring_clk at 1 MHz
    if (parts & 2) begin
      set_clocks(TCK_PERIOD, 1000.0);
      wait_ring(20);
      if (!$value$plusargs("window=%d", window)) window = int'($ceil(7.0 * ring_period / clk_period));
      sweep_core_reset_exchange(window);
    end
  endtask
