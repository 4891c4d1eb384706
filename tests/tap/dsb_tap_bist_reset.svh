// rst_n across the BIST result with tck slow or stopped

  localparam real BIST_TCK_PERIOD = 1000.0;
  localparam int BIST_LAST_CAPTURE = 4;

  realtime bist_done_time = -1.0;

  always @(posedge dut.mbist_done) bist_done_time = $realtime;

  // First Capture-DR edge after rst_n asserts that the reset table judges
  localparam int BIST_FIRST_JUDGED = 2;

  function automatic string bist_text(logic [17:0] result);
    return $sformatf("active %b, done %b, pass 0x%04h", result[0], result[1], result[17:2]);
  endfunction

  // Set the BIST request at the rated tck, then go on at the slow one
  task automatic bist_request();
    logic [63:0] captured;
    tck_period = TCK_PERIOD;
    u_tap.scan_dr(18, {63'h0, 1'b1}, captured, 1);
    tck_period = BIST_TCK_PERIOD;
  endtask

  // Clear the request and the result at the rated tck, and check that the
  // MBIST register then reads 0
  task automatic bist_clear(input string kind, inout int failed);
    logic [63:0] captured;
    tck_period = TCK_PERIOD;
    u_tap.idle(2);
    u_tap.scan_dr(18, {64'h0}, captured);
    rst_n = 1'b0;
    #(core_reset_length());
    rst_n = 1'b1;
    u_tap.idle(4);
    u_tap.scan_dr(18, {64'h0}, captured);
    if (captured[17:0] !== 18'h0) begin
      failed++;
      finding(kind, $sformatf("MBIST register reads %s after the request cleared and rst_n", bist_text(captured[17:0])));
    end
  endtask

  // Count the slow tck edges from the request until done rises in the core
  task automatic bist_calibrate(output int done_edge, output real done_phase);
    realtime edge_time;
    int edges;
    bist_request();
    edges = 0;
    edge_time = $realtime;
    bist_done_time = -1.0;
    while (bist_done_time < 0.0) begin
      edge_time = $realtime;
      u_tap.move(1'b0);
      edges++;
      if (edges > 200) abandon("bist_reset: done did not rise in 200 tck cycles of the request");
    end
    done_edge = edges - 1;
    done_phase = bist_done_time - edge_time;
    progress($sformatf("bist_reset: done rises in the core %0.1f ns after slow tck edge %0d from the request", done_phase, done_edge));
  endtask

  // rst_n for its minimum after tck edge done_edge + shift at a random point
  // in that period, captured at tck edge capture after the reset asserts
  // (edge 0 is the last one before it)
  task automatic sweep_bist_reset_running(input int done_edge, input real done_phase, input int phases);
    logic [63:0] captured;
    logic [17:0] result;
    int reset_edge;
    int failed;
    int cases;
    int undefined_done;
    real delay;
    real offset;
    bit good;
    string kind;
    string list;

    kind = "rst_n across the BIST result, tck at 1 MHz";
    failed = 0;
    cases = 0;
    undefined_done = 0;
    list = "";
    progress($sformatf("bist_reset: %s, rst_n %0.1f ns, reset in the tck periods from one before done to four after, %0d phases, Capture-DR at edges 0 to %0d after it",
                       kind, core_reset_length(), phases, BIST_LAST_CAPTURE));

    for (int shift = -1; shift <= 4; shift++) begin
      for (int step = 0; step < phases; step++) begin
        for (int capture = 0; capture <= BIST_LAST_CAPTURE; capture++) begin
          cases++;
          case_begin($sformatf("%s, shift %0d, phase %0d, capture %0d", kind, shift, step, capture), 400000.0);
          reset_edge = done_edge + shift;
          delay = 1.0 + random_below(int'((BIST_TCK_PERIOD - 2.0) * 1000.0)) / 1000.0;
          offset = shift * BIST_TCK_PERIOD + delay - done_phase;
          bist_request();
          fork
            begin
              repeat (reset_edge) @(posedge tck);
              #(delay);
              rst_n = 1'b0;
              #(core_reset_length());
              rst_n = 1'b1;
            end
            begin
              u_tap.idle(reset_edge + capture - 3);
              u_tap.scan_dr(18, {64'h0}, captured);
            end
          join
          result = captured[17:0];

          // Edge 0 shows the result before the reset, edge 1 is undefined
          // and from the first judged edge on done and pass read 0
          good = 1;
          if (capture == 0) begin
            if (result[17:1] !== 17'h0 && result[17:1] !== {16'hFFFF, 1'b1}) good = 0;
          end else if (capture >= BIST_FIRST_JUDGED) begin
            if (result[17:1] !== 17'h0) good = 0;
          end else if (result[1] === 1'b1) begin
            undefined_done++;
          end
          if (!good) begin
            failed++;
            list = add_case(list, failed, $sformatf("%0d.%0d@%0d", shift, step, capture));
            finding(kind, $sformatf("rst_n %0.1f ns from done, Capture-DR at tck edge %0d after it: %s", offset, capture, bist_text(result)));
          end
          bist_clear(kind, failed);
          case_end();
        end
      end
      progress($sformatf("bist_reset: %s, %0d of %0d cases done, %0d failed", kind, cases, 6 * phases * (BIST_LAST_CAPTURE + 1), failed));
    end
    progress($sformatf("bist_reset: done = 1 at the undefined first edge in %0d cases", undefined_done));
    if (failed == 0) progress($sformatf("bist_reset: %s passed in all %0d cases", kind, cases));
    else progress($sformatf("bist_reset: %s failed in %0d of %0d cases:%s", kind, failed, cases, list));
  endtask

  // tck stops two periods before done rises and starts again a random time
  // after rst_n, so the TAP has not taken done. The capture is at edge
  // capture after tck starts again.
  task automatic sweep_bist_reset_stopped(input int done_edge, input real done_phase, input int repeats);
    logic [63:0] captured;
    logic [17:0] result;
    int stop_edge;
    int failed;
    int cases;
    int undefined_done;
    real offset;
    real resume;
    realtime release_time;
    bit good;
    string kind;
    string list;

    kind = "rst_n across the BIST result, tck stopped";
    failed = 0;
    cases = 0;
    undefined_done = 0;
    list = "";
    stop_edge = done_edge - 2;
    progress($sformatf("bist_reset: %s, rst_n %0.1f ns, %0d resets at random points up to 3 us after done, Capture-DR at edges 1 to %0d after tck starts again",
                       kind, core_reset_length(), repeats * BIST_LAST_CAPTURE, BIST_LAST_CAPTURE));

    for (int index = 0; index < repeats; index++) begin
      for (int capture = 1; capture <= BIST_LAST_CAPTURE; capture++) begin
        cases++;
        case_begin($sformatf("%s, case %0d, capture %0d", kind, index, capture), 400000.0);
        offset = 50.0 + random_below(2950000) / 1000.0;
        resume = 100.0 + random_below(19900000) / 1000.0;
        bist_request();
        bist_done_time = -1.0;
        fork
          begin
            repeat (stop_edge) @(posedge tck);
            #0.1;
            if (bist_done_time >= 0.0) finding(kind, "done rose before tck stopped");
            tck_stop_from = $realtime;
            tck_stop_until = $realtime - 0.1 + 2.0 * BIST_TCK_PERIOD + done_phase + offset + core_reset_length() + resume;
          end
          begin
            wait (bist_done_time >= 0.0);
            #(offset);
            rst_n = 1'b0;
            #(core_reset_length());
            rst_n = 1'b1;
            release_time = $realtime;
          end
          begin
            u_tap.idle(stop_edge + capture - 3);
            u_tap.scan_dr(18, {64'h0}, captured);
          end
        join
        result = captured[17:0];

        good = 1;
        if (tck_stop_until < release_time) finding(kind, $sformatf("tck started %0.1f ns before rst_n rose", release_time - tck_stop_until));
        if (capture >= BIST_FIRST_JUDGED) begin
          if (result[17:1] !== 17'h0) good = 0;
        end else if (result[1] === 1'b1) begin
          undefined_done++;
        end
        if (!good) begin
          failed++;
          list = add_case(list, failed, $sformatf("%0d@%0d", index, capture));
          finding(kind, $sformatf("rst_n %0.1f ns after done, tck started %0.1f ns after rst_n rose, Capture-DR at tck edge %0d after that: %s",
                                  offset, tck_stop_until - release_time, capture, bist_text(result)));
        end
        bist_clear(kind, failed);
        case_end();
      end
    end
    progress($sformatf("bist_reset: done = 1 at the undefined first edge in %0d cases", undefined_done));
    if (failed == 0) progress($sformatf("bist_reset: %s passed in all %0d cases", kind, cases));
    else progress($sformatf("bist_reset: %s failed in %0d of %0d cases:%s", kind, failed, cases, list));
  endtask

  task automatic run_bist_reset();
    int parts;
    int phases;
    int done_edge;
    int failed;
    real done_phase;
    if (!$value$plusargs("parts=%d", parts)) parts = 3;
    if (!$value$plusargs("phases=%d", phases)) phases = 2;
    power_up();
    u_tap.load_ir(IR_MBIST);
    failed = 0;
    bist_calibrate(done_edge, done_phase);
    bist_clear("bist_reset calibration", failed);
    if (parts & 1) sweep_bist_reset_running(done_edge, done_phase, phases);
    if (parts & 2) sweep_bist_reset_stopped(done_edge, done_phase, 3 * phases);
  endtask
