// TAP resets across an access and accesses right after each reset

  localparam real SLOW_RING_PERIOD = 1000.0;
  localparam int TAP_RESET_PHASES = 5;

  // Requests that reach the node, with the command they carry
  int          request_count = 0;
  logic [22:0] request_command [$];
  realtime     request_time [$];

  always @(posedge dut.tap_ring_request) begin
    realtime moment;
    moment = $realtime;
    #0.01;
    request_count++;
    request_command.push_back({dut.tap_ring_write, dut.tap_ring_address, dut.tap_ring_wdata});
    request_time.push_back(moment);
  end

  function automatic logic [22:0] write_command(logic [15:0] data);
    return {1'b1, REG_SCRATCH, data};
  endfunction

  // Idle until a rising edge of tck lies within one period before a moment
  task automatic idle_before(input realtime moment);
    while (tck_edge_time + tck_period < moment) u_tap.move(1'b0);
  endtask

  // Time one case without a reset: from the anchor edge until the last
  // access has finished its handshake with the node
  task automatic tap_reset_span(input bit waiting, output int ring_cycles);
    logic [63:0] captured;
    realtime anchor;
    u_tap.scan_dr(24, {40'h0, 1'b1, 1'b0, REG_SCRATCH, 16'h1111}, captured, 1);
    anchor = $realtime + tck_period / 2.0;
    if (waiting) begin
      u_tap.scan_dr(24, {40'h0, 1'b1, 1'b0, REG_SCRATCH, 16'h2222}, captured, 1);
      anchor = $realtime + tck_period / 2.0;
    end
    u_tap.idle(int'($ceil(30.0 * ring_period / tck_period)));
    if (ack_fall_time < anchor) abandon("tap_resets: the timing access never finished its handshake");
    ring_cycles = int'($ceil((ack_fall_time - anchor) / ring_period)) + 2;
    scratch_value = waiting ? 16'h2222 : 16'h1111;
    progress($sformatf("tap_resets: %s spans %0d ring_clk cycles from its last Update-DR, acknowledge low %0.1f ns after it",
                       pick(waiting, "a write with a second one waiting", "a write"), ring_cycles, ack_fall_time - anchor));
  endtask

  // Leave the TAP in Run-Test/Idle with RING loaded and the last access long finished
  task automatic tap_settle();
    u_tap.load_ir(IR_RING);
    u_tap.idle(int'($ceil((6.0 * tck_period + 6.0 * ring_period) / tck_period)) + 4);
  endtask

  // One sweep of a TAP reset across a write of SCRATCH, alone or with a
  // second write waiting. After each reset the first access is made at once:
  // RING is loaded in the first cycle out of Test-Logic-Reset and a read of
  // SCRATCH is scanned in, whose Capture-DR must show done = 0. Its own
  // result must show the value that SCRATCH ends with.
  task automatic sweep_tap_reset(input bit by_tms, input bit waiting, input int phases);
    logic [63:0] captured;
    logic [22:0] first_command;
    logic [22:0] second_command;
    logic [15:0] before_value;
    logic [15:0] first_value;
    logic [15:0] second_value;
    logic [15:0] value;
    logic [23:0] wanted;
    realtime anchor;
    realtime reset_time;
    realtime effect_time;
    real phase;
    int span;
    int issued;
    int after;
    int base;
    int edges;
    int failed;
    int cases;
    int counts [3];
    int performed;
    bit good;
    string kind;
    string list;
    string problem;
    string window_problem;

    kind = $sformatf("%s across a TAP write%s", pick(by_tms, "Test-Logic-Reset by tms", "trst_n"), pick(waiting, " with a second one waiting", ""));
    tap_settle();
    tap_reset_span(waiting, span);
    tap_settle();
    failed = 0;
    cases = 0;
    counts = '{0, 0, 0};
    performed = 0;
    list = "";
    progress($sformatf("tap_resets: %s, tck %0.1f ns, ring_clk %0.1f ns, %0d ring_clk cycles with %0d phases each%s",
                       kind, tck_period, ring_period, span, phases,
                       by_tms ? "" : $sformatf(", trst_n %0.1f ns", tap_reset_length())));

    for (int offset = 0; offset < span; offset++) begin
      for (int step = 0; step < phases; step++) begin
        cases++;
        case_begin($sformatf("%s, ring_clk cycle %0d, phase %0d", kind, offset, step), 200.0 * ring_period);
        problem = "";

        // Set SCRATCH on the ring and issue the write, then the second one
        before_value = 16'h8000 | 16'(random_word() & 16'h0FFF);
        first_value = 16'h4000 | 16'(random_word() & 16'h0FFF);
        second_value = 16'h2000 | 16'(random_word() & 16'h0FFF);
        first_command = write_command(first_value);
        second_command = write_command(second_value);
        ring_write(REG_SCRATCH, before_value);
        base = request_count;
        u_tap.scan_dr(24, {40'h0, first_command[22], 1'b0, first_command[21:0]}, captured, 1);
        anchor = $realtime + tck_period / 2.0;
        if (waiting) begin
          u_tap.scan_dr(24, {40'h0, second_command[22], 1'b0, second_command[21:0]}, captured, 1);
          anchor = $realtime + tck_period / 2.0;
        end

        // Reset in ring_clk cycle offset after the anchor edge
        phase = random_below(int'(ring_period * 1000.0)) / 1000.0;
        reset_time = next_ring_edge(anchor) + offset * ring_period + phase;
        if (by_tms) begin
          // Three rising edges with tms high from Run-Test/Idle enter
          // Test-Logic-Reset, whose first falling edge clears the TAP
          u_tap.move(1'b0);
          edges = int'($ceil((reset_time - tck_edge_time - 3.5 * tck_period) / tck_period));
          if (edges > 0) u_tap.idle(edges);
          effect_time = tck_edge_time + 3.5 * tck_period;
          u_tap.reset_by_tms();
        end else begin
          idle_before(reset_time);
          wait_until(reset_time);
          effect_time = $realtime;
          trst_window_open(effect_time);
          tap_reset_pulse(tap_reset_length());
        end

        // Count what the node was asked for before the reset took effect
        issued = 0;
        for (int index = base; index < request_count; index++) begin
          if (request_time[index] < effect_time) issued++;
        end
        counts[issued > 2 ? 2 : issued]++;

        // First access after the reset: RING at once and a read of SCRATCH
        u_tap.load_ir(IR_RING);
        u_tap.scan_dr(24, {40'h0, 2'b00, REG_SCRATCH, 16'h0000}, captured);
        good = 1;
        if (captured[23] !== 1'b0) begin
          good = 0;
          problem = $sformatf("RING register captured 0x%06h after the reset, not done = 0", captured[23:0]);
        end
        u_tap.idle(int'($ceil((9.0 * tck_period + 9.0 * ring_period) / tck_period)) + 2);
        after = request_count - base - issued;
        u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
        ring_read(REG_SCRATCH, value);

        // Judge SCRATCH and the requests by the reset table
        if (issued == 0 || issued > (waiting ? 2 : 1)) begin
          good = 0;
          problem = {problem, (problem == "") ? "" : ", ", $sformatf("%0d requests before the reset", issued)};
        end else if (by_tms) begin
          if (value !== ((issued == 2) ? second_value : first_value)) begin
            good = 0;
            problem = {problem, (problem == "") ? "" : ", ", $sformatf("the issued write %0s was not performed", pick(issued == 2, "of the second value", "of the first value"))};
          end
        end else if (issued == 2) begin
          if (value !== first_value && value !== second_value) begin
            good = 0;
            problem = {problem, (problem == "") ? "" : ", ", "SCRATCH is neither the first nor the second written value"};
          end
        end else if (value !== before_value && value !== first_value) begin
          good = 0;
          problem = {problem, (problem == "") ? "" : ", ", "SCRATCH is neither its old value nor the issued write"};
        end
        if (after != 1) begin
          good = 0;
          problem = {problem, (problem == "") ? "" : ", ", $sformatf("%0d requests after the reset, expected only the read", after)};
        end else if (request_command[base + issued] !== {1'b0, REG_SCRATCH, 16'h0000}) begin
          good = 0;
          problem = {problem, (problem == "") ? "" : ", ", $sformatf("the request after the reset carried 0x%06h", request_command[base + issued])};
        end
        if (!by_tms && issued != 0) begin
          window_problem = trst_window_judge(effect_time, request_command[base + issued - 1], request_time[base + issued - 1],
                                             {1'b0, REG_SCRATCH, 16'h0000}, value);
          if (window_problem != "") begin
            good = 0;
            problem = {problem, (problem == "") ? "" : ", ", window_problem};
          end
        end
        if (value === ((issued == 2) ? second_value : first_value)) performed++;
        wanted = {1'b1, 1'b0, REG_SCRATCH, value};
        if (captured[23:0] !== wanted) begin
          good = 0;
          problem = {problem, (problem == "") ? "" : ", ", $sformatf("the first read after the reset returned 0x%06h, expected 0x%06h", captured[23:0], wanted)};
        end
        if (!good) begin
          failed++;
          list = add_case(list, failed, $sformatf("%0d.%0d", offset, step));
          finding(kind, $sformatf("reset in ring_clk cycle %0d, %0.1f ns after the anchor edge, %0d issued: %s (SCRATCH 0x%04h, before 0x%04h, first 0x%04h, second 0x%04h)",
                                  offset, effect_time - anchor, issued, problem, value, before_value, first_value,
                                  waiting ? second_value : 16'h0000));
        end
        scratch_value = value;
        case_end();
      end
      if (offset % 4 == 3 || offset == span - 1) progress($sformatf("tap_resets: %s, %0d of %0d cases done, %0d failed", kind, cases, span * phases, failed));
    end
    progress($sformatf("tap_resets: %s, one request before the reset in %0d cases, two in %0d, the last issued write performed in %0d", kind, counts[1], counts[2], performed));
    if (!by_tms) trst_window_summary(kind);
    if (failed == 0) progress($sformatf("tap_resets: %s passed in all %0d cases", kind, cases));
    else progress($sformatf("tap_resets: %s failed in %0d of %0d cases:%s", kind, failed, cases, list));
  endtask

  // A TAP access whose Update-DR falls in the cycles around the end of a
  // ring_rst_n pulse. The node performs it once it is out of reset: a write
  // of SCRATCH stands, and a read returns the reset value 0.
  task automatic sweep_access_after_ring_reset(input int phases);
    logic [63:0] captured;
    logic [15:0] before_value;
    logic [15:0] written;
    logic [15:0] value;
    logic [23:0] command;
    logic [23:0] wanted;
    realtime scan_start;
    realtime update_fall;
    realtime release_time;
    real lead;
    int base;
    int requests;
    int failed;
    int cases;
    bit write;
    bit good;
    string kind;
    string list;
    string problem;

    kind = "TAP access right after ring_rst_n";
    failed = 0;
    cases = 0;
    list = "";
    tap_settle();
    progress($sformatf("tap_resets: %s, tck %0.1f ns, ring_clk %0.1f ns, ring_rst_n %0.1f ns, Update-DR from 2 ring_clk cycles before the release to 6 after",
                       kind, tck_period, ring_period, ring_reset_length()));

    for (int offset = -2; offset < 6; offset++) begin
      for (int step = 0; step < phases; step++) begin
        for (int kind_index = 0; kind_index < 2; kind_index++) begin
          cases++;
          write = kind_index == 1;
          case_begin($sformatf("%s, ring_clk cycle %0d, phase %0d", kind, offset, step), 200.0 * ring_period);
          problem = "";
          before_value = 16'h8000 | 16'(random_word() & 16'h0FFF);
          written = 16'h4000 | 16'(random_word() & 16'h0FFF);
          ring_write(REG_SCRATCH, before_value);
          command = {write, 1'b0, REG_SCRATCH, write ? written : 16'h0000};

          // The scan's Update-DR falls 28.5 tck cycles after the edge it starts from
          @(posedge tck);
          scan_start = $realtime;
          update_fall = scan_start + 28.5 * tck_period;
          lead = offset * ring_period + random_below(int'(ring_period * 1000.0)) / 1000.0;
          release_time = update_fall - lead;
          base = request_count;
          fork
            begin
              u_tap.scan_dr(24, {40'h0, command}, captured, 1);
              u_tap.idle(int'($ceil((3.0 * tck_period + 6.0 * ring_period) / tck_period)) + 4);
            end
            begin
              wait_until(release_time - ring_reset_length());
              ring_rst_n = 1'b0;
              wait_until(release_time);
              ring_rst_n = 1'b1;
              ring_values_reset();
            end
          join
          requests = request_count - base;
          u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
          ring_read(REG_SCRATCH, value);

          good = 1;
          wanted = {1'b1, 1'b0, REG_SCRATCH, 16'h0000};
          if (!outcome("after_ring_reset_capture", captured[23:0] === wanted)) begin
            good = 0;
            problem = $sformatf("Capture-DR 0x%06h, expected 0x%06h", captured[23:0], wanted);
          end
          if (!outcome("after_ring_reset_scratch", value === (write ? written : 16'h0000))) begin
            good = 0;
            problem = {problem, (problem == "") ? "" : ", ", $sformatf("SCRATCH 0x%04h, expected 0x%04h", value, write ? written : 16'h0000)};
          end
          if (!outcome("after_ring_reset_requests", requests == 1)) begin
            good = 0;
            problem = {problem, (problem == "") ? "" : ", ", $sformatf("%0d requests to the node", requests)};
          end
          if (!good) begin
            failed++;
            list = add_case(list, failed, $sformatf("%s%0d.%0d", pick(write, "w", "r"), offset, step));
            finding(kind, $sformatf("TAP %s with Update-DR %0.1f ns after ring_rst_n rose: %s (SCRATCH before 0x%04h)",
                                    pick(write, "write", "read"), update_fall - release_time, problem, before_value));
          end
          scratch_value = value;
          case_end();
        end
      end
    end
    if (failed == 0) progress($sformatf("tap_resets: %s passed in all %0d cases", kind, cases));
    else progress($sformatf("tap_resets: %s failed in %0d of %0d cases:%s", kind, failed, cases, list));
  endtask

  task automatic run_tap_resets();
    int parts;
    int phases;
    if (!$value$plusargs("parts=%d", parts)) parts = 7;
    if (!$value$plusargs("phases=%d", phases)) phases = TAP_RESET_PHASES;
    power_up();

    // tck at 20 MHz against ring_clk at 1 MHz, so a second command waits
    if (parts & 1) begin
      set_clocks(TCK_PERIOD, SLOW_RING_PERIOD);
      sweep_tap_reset(0, 0, phases);
      sweep_tap_reset(0, 1, phases);
    end
    if (parts & 2) begin
      set_clocks(TCK_PERIOD, SLOW_RING_PERIOD);
      sweep_tap_reset(1, 0, phases);
      sweep_tap_reset(1, 1, phases);
    end

    // Rated clocks for the access after the node reset
    if (parts & 4) begin
      set_clocks(TCK_PERIOD, RING_PERIOD);
      sweep_access_after_ring_reset(phases);
    end
  endtask
