// TAP access bound at extreme clock ratios

  localparam int RATIO_ACCESSES = 32;

  // Capture edges against the first spacing beyond the bound, in tck cycles.
  // The last step waits two bounds and moves ring_clk by a random part of a
  // period, so that ring_clk meets the next accesses at another phase. Only
  // that wait holds a stretched ring_clk cycle.
  localparam int RATIO_STEPS = 8;
  localparam int RATIO_STEP [RATIO_STEPS] = '{-2, -1, 0, 1, -1, 0, 1, 0};

  function automatic logic [23:0] ratio_command();
    case (random_below(6))
      0: return {2'b00, REG_SCRATCH, 16'h0000};
      1: return {2'b00, REG_ID, 16'h0000};
      2: return {2'b00, REG_CONTROL, 16'h0000};
      3: return {2'b00, 6'h3F, 16'h0000};
      4: return {2'b10, REG_ID, 16'(random_word())};
      default: return {2'b10, REG_SCRATCH, 16'(random_word())};
    endcase
  endfunction

  // Full 24-bit scan that rests in Pause-DR for pause_edges edges before
  // Update-DR, and stops in Update-DR. It returns the time of the rising edge
  // that left Capture-DR.
  task automatic ring_scan(input logic [23:0] value, input int pause_edges, output logic [23:0] captured,
                           output realtime capture_time);
    logic bit_out;
    u_tap.start_from_idle("ratio scan");
    u_tap.move(1'b1);
    u_tap.move(1'b0);
    u_tap.move(1'b0);
    capture_time = $realtime;
    for (int index = 0; index < 24; index++) begin
      u_tap.step(index == 23, value[index], bit_out);
      captured[index] = bit_out;
    end
    if (pause_edges > 0) begin
      repeat (pause_edges) u_tap.move(1'b0);
      u_tap.move(1'b1);
    end
    u_tap.move(1'b1);
  endtask

  task automatic tap_ratio_check(input real tck_value, input real ring_value);
    logic [23:0] command;
    logic [23:0] next;
    logic [23:0] wanted;
    logic [23:0] captured;
    realtime bound;
    realtime capture_time;
    realtime previous_capture;
    realtime update_time;
    realtime latest_issue;
    realtime spacing;
    realtime gap;
    int natural_gap;
    int pause_edges;
    int idle_edges;
    int beyond;
    int late;
    int early;
    int judged;
    int waited;
    int not_issued;
    bit previous_done;
    bit judge;
    string first_late;
    string label;

    label = $sformatf("tap ratios: tck %0.3f ns, ring_clk %0.3f ns", tck_value, ring_value);
    set_clocks(tck_value, ring_value);
    bound = 3.0 * tck_value + 3.0 * ring_value;
    beyond = 0;
    late = 0;
    early = 0;
    judged = 0;
    waited = 0;
    not_issued = 0;
    first_late = "";

    // Start from an access long finished
    u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured, 1);
    u_tap.idle(int'($ceil(2.0 * bound / tck_value)) + 4);
    ring_applied({2'b00, REG_ID, 16'h0000});
    command = ratio_command();
    ring_scan(command, 0, captured, previous_capture);
    previous_done = captured[23] === 1'b1;
    update_time = $realtime + tck_value / 2.0;

    // Pause lengths that put Update-DR just below and just beyond the second
    // statement of the bound, from the Capture-DR that showed the last access done
    natural_gap = int'($floor((bound - 25.5 * tck_value) / tck_value));

    for (int index = 0; index < RATIO_ACCESSES; index++) begin
      wanted = ring_result(command);
      ring_applied(command);
      next = ratio_command();

      // Work out the latest issuing edge that the bound allows
      gap = update_time - previous_capture;
      judge = previous_done;
      latest_issue = update_time;
      if (gap <= bound) latest_issue = update_time + tck_value * ($floor((previous_capture + bound - update_time) / tck_value) + 1.0);
      if (latest_issue != update_time) waited++;

      // Capture from two tck cycles below the bound to one beyond it, and
      // late where the last capture showed no done
      idle_edges = int'($floor((latest_issue + bound - update_time + tck_value / 2.0) / tck_value)) - 2;
      if (!judge) idle_edges += 2;
      else if (index % RATIO_STEPS != RATIO_STEPS - 1) idle_edges += RATIO_STEP[index % RATIO_STEPS];
      if (idle_edges < 0) idle_edges = 0;
      if (index % RATIO_STEPS == RATIO_STEPS - 1) begin
        ring_stretch = random_below(int'(ring_value * 1000.0)) / 1000.0;
        idle_edges += int'($ceil((bound + 2.0 * ring_value) / tck_value));
      end
      u_tap.idle(idle_edges);
      pause_edges = 0;
      if (natural_gap >= 2 && index % 3 != 0) pause_edges = natural_gap + index % 3 - 2;
      ring_scan(next, pause_edges, captured, capture_time);
      spacing = capture_time - latest_issue;

      // Once the bound has passed since the last done, the access goes out at its Update-DR
      if (judge && gap > bound && (request_rise_time - update_time > 0.01 || update_time - request_rise_time > 0.01)) begin
        not_issued++;
        finding("access bound", $sformatf("%s: access issued %0.1f ns after its Update-DR, %0.1f ns after the Capture-DR that showed the last one done",
                                          label, request_rise_time - update_time, gap));
      end

      if (judge && spacing > bound) begin
        beyond++;
        if (captured !== wanted) begin
          if (late == 0) first_late = $sformatf("0x%06h, expected 0x%06h, at %0.3f ns", captured, wanted, spacing);
          late++;
        end
      end else if (captured[23] === 1'b1) begin
        early++;
        if (captured !== wanted) finding("access bound", $sformatf("%s: early result 0x%06h, expected 0x%06h", label, captured, wanted));
      end else if (captured[23] !== 1'b0) begin
        finding("access bound", $sformatf("%s: done reads %b", label, captured[23]));
      end
      if (judge) judged++;
      previous_capture = capture_time;
      previous_done = captured[23] === 1'b1;
      update_time = $realtime + tck_value / 2.0;
      command = next;
    end
    ring_applied(command);
    u_tap.idle(int'($ceil(2.0 * bound / tck_value)) + 4);

    if (late != 0) begin
      finding("access bound", $sformatf("%s: done = 0 or a wrong result in %0d of %0d Capture-DR edges beyond the bound of %0.3f ns, first %s",
                                        label, late, beyond, bound, first_late));
    end
    progress($sformatf("%s, bound %0.3f ns: %0d of %0d accesses judged, %0d captured beyond the bound, %0d with done before it, %0d allowed to wait for the last one, %0d not issued at Update-DR",
                       label, bound, judged, RATIO_ACCESSES, beyond, early, waited, not_issued));
  endtask

  task automatic run_tap_ratios();
    real tck_values [4];
    real ring_values [4];
    logic [15:0] value;
    tck_values[0] = 1000.0;
    ring_values[0] = 1000.0;
    tck_values[1] = 1000.0;
    ring_values[1] = RING_PERIOD;
    tck_values[2] = TCK_PERIOD;
    ring_values[2] = 1000.0;
    tck_values[3] = TCK_PERIOD;
    ring_values[3] = RING_PERIOD;

    power_up();
    u_tap.load_ir(IR_RING);
    foreach (tck_values[index]) tap_ratio_check(tck_values[index], ring_values[index]);

    // Check the registers that the accesses wrote
    set_clocks(TCK_PERIOD, RING_PERIOD);
    ring_read(REG_SCRATCH, value);
    if (value !== scratch_value) finding("access bound", $sformatf("SCRATCH 0x%04h after the accesses, expected 0x%04h", value, scratch_value));
  endtask
