// TAP access latency across clock ratios

  localparam int RATIOS = 5;
  localparam int RATIO_ACCESSES = 24;

  function automatic longint picoseconds(real value);
    return longint'(value * 1000.0);
  endfunction

  // Change both periods. Each generator takes its new period at its next
  // half period, so neither clock makes a short pulse and no reset is needed.
  task automatic set_tap_clocks(input real tck_value, input real ring_value);
    tck_period = tck_value;
    ring_period = ring_value;
    repeat (2) @(posedge tck);
    repeat (2) @(posedge ring_clk);
    @(posedge tck);
  endtask

  function automatic logic [23:0] random_ring_command();
    case (random_below(6))
      0: return {2'b00, REG_SCRATCH, 16'h0000};
      1: return {2'b00, REG_ID, 16'h0000};
      2: return {2'b00, REG_CONTROL, 16'h0000};
      3: return {2'b00, 6'h3F, 16'h0000};
      4: return {2'b10, REG_ID, 16'(random_word())};
      default: return {2'b10, REG_SCRATCH, 16'(random_word())};
    endcase
  endfunction

  // Load each command with a full scan and capture its result in the scan
  // that loads the next one. An access is issued at the falling edge in its
  // Update-DR once 3 tck plus 3 ring_clk cycles have passed since the
  // Capture-DR that showed the last one done, and otherwise waits for that
  // time. The spacing from the latest issuing edge to Capture-DR steps
  // across the bound. ring_clk is moved by a random amount while each scan
  // shifts, so its phase at the next update edge is random; the stretched
  // cycle lies between that scan's Capture-DR and Update-DR and is added to
  // the wait that it may cause.
  task automatic tap_ratio_sweep(input real tck_value, input real ring_value);
    logic [63:0] captured;
    logic [23:0] command;
    logic [23:0] next;
    logic [23:0] wanted;
    longint bound;
    longint spacing;
    longint latest_without;
    longint earliest_with;
    longint issue_edge;
    longint latest_issue;
    longint previous_capture;
    longint stretch;
    longint next_stretch;
    int edges;
    int beyond;
    int below;
    int early;
    int late;
    int judged;
    int waited;
    bit previous_done;
    realtime update_time;
    realtime capture_time;
    realtime rise_time;
    real phase;
    real lowest_phase;
    real highest_phase;
    string first_late;

    // Refuse a period above the rated frequency, which no clock may take
    if (tck_value < TCK_PERIOD || ring_value < RING_PERIOD) begin
      abandon($sformatf("tap ratios: tck %0.3f ns or ring_clk %0.3f ns is faster than rated", tck_value, ring_value));
    end
    set_tap_clocks(tck_value, ring_value);
    bound = picoseconds(3.0 * tck_value + 3.0 * ring_value);

    beyond = 0;
    below = 0;
    early = 0;
    late = 0;
    judged = 0;
    waited = 0;
    latest_without = 0;
    earliest_with = -1;
    lowest_phase = ring_value;
    highest_phase = 0.0;
    first_late = "";

    // Start from an access long finished
    u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
    u_tap.idle(int'(2 * bound / picoseconds(tck_value)) + 4);
    command = random_ring_command();
    fork
      u_tap.scan_dr(24, {40'h0, command}, captured);
      begin
        repeat (3) @(posedge tck);
        previous_capture = picoseconds($realtime);
      end
    join
    previous_done = captured[23] === 1'b1;
    stretch = 0;

    for (int index = 0; index < RATIO_ACCESSES; index++) begin
      wanted = ring_result(command);
      if (command[23] && command[21:16] == REG_SCRATCH) scratch_value = command[15:0];
      next = random_ring_command();

      // Find the latest edge at which the access may be issued
      update_time = $realtime;
      issue_edge = picoseconds(update_time - tck_value / 2.0);
      latest_issue = issue_edge;
      if (issue_edge - previous_capture <= bound + stretch) begin
        latest_issue = issue_edge + picoseconds(tck_value) * ((previous_capture + bound + stretch - issue_edge) / picoseconds(tck_value) + 1);
        waited++;
      end
      edges = int'((latest_issue + bound - picoseconds(update_time)) / picoseconds(tck_value)) + 1 - 2 + index % 4;
      if (edges < 3) edges = 3;

      // Time the first ring_clk edge after the update edge, and the capture edge
      fork
        begin
          if (ring_rise_time > update_time - tck_value / 2.0) begin
            rise_time = ring_rise_time;
          end else begin
            @(posedge ring_clk);
            rise_time = $realtime;
          end
        end
        begin
          repeat (edges) @(posedge tck);
          capture_time = $realtime;
        end
        begin
          u_tap.idle(edges - 3);
          fork
            u_tap.scan_dr(24, {40'h0, next}, captured);
            begin
              repeat (4) @(posedge tck);
              next_stretch = random_below(int'(picoseconds(ring_value)));
              ring_stretch = next_stretch / 1000.0;
            end
          join
        end
      join
      phase = rise_time - (update_time - tck_value / 2.0);
      if (phase < lowest_phase) lowest_phase = phase;
      if (phase > highest_phase) highest_phase = phase;
      spacing = picoseconds(capture_time) - latest_issue;

      // Beyond the bound the result must be there, and done before it must be right
      if (previous_done && spacing > bound) begin
        beyond++;
        if (captured[23:0] !== wanted) begin
          if (late == 0) first_late = $sformatf("0x%06h, expected 0x%06h, at %0.3f ns with ring_clk rising %0.2f ns after the update edge",
                                                captured[23:0], wanted, spacing / 1000.0, phase);
          late++;
        end
      end else begin
        below++;
        if (captured[23] === 1'b1) begin
          early++;
          if (captured[23:0] !== wanted) begin
            miss($sformatf("tap ratios: tck %0.3f ns, ring_clk %0.3f ns: early result 0x%06h, expected 0x%06h",
                           tck_value, ring_value, captured[23:0], wanted));
          end
        end else if (captured[23] !== 1'b0) begin
          miss($sformatf("tap ratios: tck %0.3f ns, ring_clk %0.3f ns: done reads %b", tck_value, ring_value, captured[23]));
        end
      end
      if (previous_done) judged++;
      if (captured[23] === 1'b1) begin
        if (earliest_with < 0 || spacing < earliest_with) earliest_with = spacing;
      end else if (spacing > latest_without) begin
        latest_without = spacing;
      end
      previous_capture = picoseconds(capture_time);
      previous_done = captured[23] === 1'b1;
      stretch = next_stretch;
      command = next;
    end
    if (command[23] && command[21:16] == REG_SCRATCH) scratch_value = command[15:0];
    u_tap.idle(int'(2 * bound / picoseconds(tck_value)) + 4);

    if (late != 0) begin
      miss($sformatf("tap ratios: tck %0.3f ns, ring_clk %0.3f ns: done = 0 or a wrong result in %0d of %0d Capture-DR edges beyond the bound of %0.3f ns, first %s",
                     tck_value, ring_value, late, beyond, bound / 1000.0, first_late));
    end
    progress($sformatf("tap ratios: tck %0.3f ns, ring_clk %0.3f ns, bound %0.3f ns: %0d of %0d accesses judged, %0d allowed to wait for the last one, ring_clk rising %0.2f to %0.2f ns after the update edge",
                       tck_value, ring_value, bound / 1000.0, judged, RATIO_ACCESSES, waited, lowest_phase, highest_phase));
    progress($sformatf("tap ratios: done shown in %0d of %0d Capture-DR edges beyond the bound and in %0d of %0d at or before it, latest without done %0.3f ns, earliest with done %0.3f ns",
                       beyond - late, beyond, early, below, latest_without / 1000.0, earliest_with / 1000.0));
  endtask

  task automatic tap_access_ratios();
    real tck_values [RATIOS];
    real ring_values [RATIOS];

    // Rated, equal, ring_clk ten tck periods, tck six ring_clk periods, both slow.
    // No clock has a lower bound.
    tck_values[0] = TCK_PERIOD;
    ring_values[0] = RING_PERIOD;
    tck_values[1] = TCK_PERIOD;
    ring_values[1] = TCK_PERIOD;
    tck_values[2] = TCK_PERIOD;
    ring_values[2] = 10.0 * TCK_PERIOD;
    tck_values[3] = 6.0 * RING_PERIOD;
    ring_values[3] = RING_PERIOD;
    tck_values[4] = 6.0 * RING_PERIOD;
    ring_values[4] = 10.0 * TCK_PERIOD;

    u_tap.load_ir(IR_RING);
    foreach (tck_values[index]) tap_ratio_sweep(tck_values[index], ring_values[index]);
    set_tap_clocks(TCK_PERIOD, RING_PERIOD);
    expect_ring_state("tap ratios");
  endtask
