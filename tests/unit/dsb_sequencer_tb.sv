// Sequencer unit testbench
module dsb_sequencer_tb;

  logic        clk;
  logic        rst_n;
  logic        cfg_enable;
  logic [15:0] cfg_idle_limit;
  logic        dp_stop;
  logic        lane_active;
  logic        hdr_valid;
  logic        hdr_good;
  logic [7:0]  hdr_sds;
  logic [5:0]  hdr_row;
  logic        hdr_accept;
  logic        hdr_half;
  logic [1:0]  half_open;
  logic [1:0][4:0] land_count;
  logic        written_valid;
  logic        written_half;
  logic [5:0]  written_row;
  logic        c1q_valid;
  logic        c1q_half;
  logic [5:0]  c1q_row;
  logic [1:0]  c1_busy;
  logic        c1_res_valid;
  logic        c1_res_half;
  logic [5:0]  c1_res_row;
  logic        c1_res_ok;
  logic        c2_start;
  logic        c2_half;
  logic [63:0] c2_erasures;
  logic        c2_done;
  logic        st_start;
  logic        st_half;
  logic [7:0]  st_sds;
  logic        st_done;
  logic [5:0]  half_state;
  logic        ev_duplicate;
  logic        ev_dropped;
  logic        ev_missing_valid;
  logic [6:0]  ev_missing_count;

  dsb_sequencer u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_idle_limit   (cfg_idle_limit),
    .dp_stop          (dp_stop),
    .lane_active      (lane_active),
    .hdr_valid        (hdr_valid),
    .hdr_good         (hdr_good),
    .hdr_sds          (hdr_sds),
    .hdr_row          (hdr_row),
    .hdr_accept       (hdr_accept),
    .hdr_half         (hdr_half),
    .rel_valid        (1'b0),
    .rel_half         (1'b0),
    .rel_row          (6'd0),
    .half_open        (half_open),
    .land_count       (land_count),
    .written_valid    (written_valid),
    .written_half     (written_half),
    .written_row      (written_row),
    .c1q_valid        (c1q_valid),
    .c1q_half         (c1q_half),
    .c1q_row          (c1q_row),
    .c1_busy          (c1_busy),
    .c1_res_valid     (c1_res_valid),
    .c1_res_half      (c1_res_half),
    .c1_res_row       (c1_res_row),
    .c1_res_ok        (c1_res_ok),
    .c2_start         (c2_start),
    .c2_half          (c2_half),
    .c2_erasures      (c2_erasures),
    .c2_done          (c2_done),
    .st_start         (st_start),
    .st_half          (st_half),
    .st_sds           (st_sds),
    .st_done          (st_done),
    .half_state       (half_state),
    .ev_duplicate     (ev_duplicate),
    .ev_dropped       (ev_dropped),
    .ev_missing_valid (ev_missing_valid),
    .ev_missing_count (ev_missing_count)
  );

  // Counters fed by the sequencer and by the bench
  logic             ev_header_error;
  logic [3:0]       ev_c1_corrected;
  logic             ev_c1_failed;
  logic [6:0]       ev_c2_corrected;
  logic [3:0]       ev_c2_failed;
  logic             ev_packet;
  logic [8:0][15:0] counter_values;

  dsb_counters u_counters (
    .clk              (clk),
    .rst_n            (rst_n),
    .ev_header_error  (ev_header_error),
    .ev_duplicate     (ev_duplicate),
    .ev_dropped       (ev_dropped),
    .ev_missing_valid (ev_missing_valid),
    .ev_missing_count (ev_missing_count),
    .ev_c1_corrected  (ev_c1_corrected),
    .ev_c1_failed     (ev_c1_failed),
    .ev_c2_corrected  (ev_c2_corrected),
    .ev_c2_failed     (ev_c2_failed),
    .ev_packet        (ev_packet),
    .counter_values   (counter_values)
  );

  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int FINISHING = 2;
  localparam int IN_C2 = 3;
  localparam int STREAMING = 4;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL: %s", message);
    end
  endtask

  // Clock
  initial begin
    rst_n = 1'b0;
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // Event monitor
  typedef struct {
    int cycle;
    int half;
    logic [63:0] erasures;
    int sds;
  } start_t;

  int cycle = 0;
  int duplicates = 0;
  int drops = 0;
  int missing_events = 0;
  int missing_total = 0;
  int last_missing_count = -1;
  int last_missing_cycle = -1;
  int missing_counts [$];
  int pushes = 0;
  int last_push_half = -1;
  int last_push_row = -1;
  start_t c2_starts [$];
  start_t st_starts [$];
  int overlap_errors = 0;
  int stop_start_errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (ev_duplicate) begin
        duplicates++;
      end
      if (ev_dropped) begin
        drops++;
      end
      if (ev_missing_valid) begin
        missing_events++;
        missing_total += ev_missing_count;
        last_missing_count = ev_missing_count;
        last_missing_cycle = cycle;
        missing_counts.push_back(ev_missing_count);
      end
      if (c1q_valid) begin
        pushes++;
        last_push_half = c1q_half;
        last_push_row = c1q_row;
      end
      if (c2_start) begin
        c2_starts.push_back('{cycle, int'(c2_half), c2_erasures, 0});
      end
      if (st_start) begin
        st_starts.push_back('{cycle, int'(st_half), 64'h0, int'(st_sds)});
      end
      if ((half_state[2:0] >= 3'd3) && (half_state[5:3] >= 3'd3)) begin
        overlap_errors++;
      end
      if (dp_stop && (c2_start || st_start)) begin
        stop_start_errors++;
      end
    end
  end

  // C2 and streamer models
  int c2_delay = 40;
  int st_delay = 30;
  bit stream_hold = 1'b0;
  int c2_timer = -1;
  int st_timer = -1;
  logic [63:0] c2_held;
  int erasure_hold_errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_done <= 1'b0;
      st_done <= 1'b0;
      c2_timer = -1;
      st_timer = -1;
    end else begin
      c2_done <= 1'b0;
      st_done <= 1'b0;
      if (dp_stop) begin
        c2_timer = -1;
        st_timer = -1;
      end else begin
        if (c2_start) begin
          c2_timer = c2_delay;
          c2_held = c2_erasures;
        end else if (c2_timer > 0) begin
          c2_timer--;
          if (c2_erasures != c2_held) begin
            erasure_hold_errors++;
          end
        end else if (c2_timer == 0) begin
          c2_done <= 1'b1;
          c2_timer = -1;
        end
        if (st_start) begin
          st_timer = st_delay;
        end else if ((st_timer > 0) && !stream_hold) begin
          st_timer--;
        end else if ((st_timer == 0) && !stream_hold) begin
          st_done <= 1'b1;
          st_timer = -1;
        end
      end
    end
  end

  function automatic int state_of(input int half);
    return int'(half_state[3*half +: 3]);
  endfunction

  // Every task starts just after a falling edge and ends just after one

  typedef enum int {
    OUTCOME_ACCEPT,
    OUTCOME_DUPLICATE,
    OUTCOME_DROPPED,
    OUTCOME_BAD
  } outcome_t;

  int offer_cycle;

  // Offer one header for the cycle and check the answer and its count
  task automatic offer(input int sds, input int row, input outcome_t outcome, input int half = -1, input bit good = 1'b1);
    int duplicates_before;
    int drops_before;
    bit accepted;
    bit answer_half;
    duplicates_before = duplicates;
    drops_before = drops;
    hdr_valid = 1'b1;
    hdr_good = good;
    hdr_sds = 8'(sds);
    hdr_row = 6'(row);
    #1;
    accepted = hdr_accept;
    answer_half = hdr_half;
    offer_cycle = cycle + 1;
    @(negedge clk);
    hdr_valid = 1'b0;
    hdr_good = 1'b0;
    @(negedge clk);
    check(accepted == (outcome == OUTCOME_ACCEPT), $sformatf("sds %0d row %0d accepted %0d, expected outcome %s", sds, row, accepted, outcome.name()));
    if ((outcome == OUTCOME_ACCEPT) && (half >= 0)) begin
      check(answer_half == 1'(half), $sformatf("sds %0d row %0d went to half %0d, expected %0d", sds, row, answer_half, half));
    end
    check((duplicates - duplicates_before) == int'(outcome == OUTCOME_DUPLICATE), $sformatf("sds %0d row %0d duplicate count", sds, row));
    check((drops - drops_before) == int'(outcome == OUTCOME_DROPPED), $sformatf("sds %0d row %0d drop count", sds, row));
  endtask

  // Land a row, then report its last word written a cycle later
  task automatic land(input int half, input int row);
    land_count = '0;
    land_count[half] = 5'd1;
    @(negedge clk);
    land_count = '0;
    written_valid = 1'b1;
    written_half = 1'(half);
    written_row = 6'(row);
    @(negedge clk);
    written_valid = 1'b0;
  endtask

  task automatic c1_result(input int half, input int row, input bit ok);
    c1_res_valid = 1'b1;
    c1_res_half = 1'(half);
    c1_res_row = 6'(row);
    c1_res_ok = ok;
    @(negedge clk);
    c1_res_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Open a sub-dataset in a half and land the given number of rows, each passing C1
  task automatic fill(input int sds, input int half, input int rows);
    for (int row = 0; row < rows; row++) begin
      offer(sds, row, OUTCOME_ACCEPT, half);
      land(half, row);
      c1_result(half, row, 1'b1);
    end
  endtask

  task automatic wait_free(input int half);
    int guard;
    guard = 0;
    while ((state_of(half) != FREE) && (guard < 20000)) begin
      @(negedge clk);
      guard++;
    end
    check(state_of(half) == FREE, $sformatf("half %0d becomes free", half));
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(3);
    c2_starts.delete();
    st_starts.delete();
  endtask

  // Tests
  initial begin
    int start_cycle;
    int pushes_before;
    int missing_before;
    logic [63:0] expected;

    cfg_enable = 1'b1;
    cfg_idle_limit = 16'h0100;
    dp_stop = 1'b0;
    lane_active = 1'b1;
    hdr_valid = 1'b0;
    hdr_good = 1'b0;
    hdr_sds = 8'h00;
    hdr_row = 6'd0;
    land_count = '0;
    written_valid = 1'b0;
    written_half = 1'b0;
    written_row = 6'd0;
    c1_busy = 2'b00;
    c1_res_valid = 1'b0;
    c1_res_half = 1'b0;
    c1_res_row = 6'd0;
    c1_res_ok = 1'b0;
    ev_header_error = 1'b0;
    ev_c1_corrected = 4'd0;
    ev_c1_failed = 1'b0;
    ev_c2_corrected = 7'd0;
    ev_c2_failed = 4'd0;
    ev_packet = 1'b0;
    @(negedge clk);
    reset_dut();

    $display("test: header rules");
    check(half_state == 6'd0, "both halves free after reset");
    offer(10, 0, OUTCOME_BAD, -1, 1'b0);
    check(state_of(0) == FREE, "bad header opens nothing");
    offer(10, 0, OUTCOME_ACCEPT, 0);
    check((state_of(0) == FILLING) && (half_open == 2'b01), "first sub-dataset opens half 0");
    offer(10, 1, OUTCOME_ACCEPT, 0);
    offer(10, 0, OUTCOME_DUPLICATE);
    offer(10, 1, OUTCOME_DUPLICATE);
    cfg_enable = 1'b0;
    offer(10, 2, OUTCOME_DROPPED);
    offer(11, 0, OUTCOME_DROPPED);
    cfg_enable = 1'b1;
    offer(10, 2, OUTCOME_ACCEPT, 0);
    check(state_of(1) == FREE, "disabled header opened nothing");

    $display("test: close on 64 rows");
    c1_busy = 2'b01;
    pushes_before = pushes;
    missing_before = missing_events;
    land(0, 0);
    land(0, 1);
    land(0, 2);
    for (int row = 3; row < 64; row++) begin
      offer(10, row, OUTCOME_ACCEPT, 0);
      land(0, row);
    end
    wait_cycles(1);
    check((pushes - pushes_before) == 64, "every landing pushed to C1");
    check((last_push_half == 0) && (last_push_row == 63), "push carries half and row");
    wait_cycles(1);
    check(state_of(0) == FINISHING, "half 0 finishing after 64 rows");
    check((missing_events - missing_before == 1) && (last_missing_count == 0), "no missing rows");
    offer(10, 5, OUTCOME_DROPPED);
    pushes_before = pushes;
    land_count[0] = 5'd1;
    @(negedge clk);
    land_count = '0;
    wait_cycles(2);
    check(pushes == pushes_before, "landing on a closed half ignored");

    $display("test: erasure flags and C2 start");
    for (int row = 0; row < 64; row++) begin
      c1_result(0, row, !((row == 3) || (row == 17) || (row == 40)));
    end
    wait_cycles(10);
    check(c2_starts.size() == 0, "no C2 start while C1 is busy on the half");
    c1_busy = 2'b00;
    wait_cycles(3);
    check((c2_starts.size() == 1) && (c2_starts[0].half == 0), "C2 starts on half 0");
    expected = 64'h0;
    expected[3] = 1'b1;
    expected[17] = 1'b1;
    expected[40] = 1'b1;
    if (c2_starts.size() == 1) begin
      check(c2_starts[0].erasures == expected, $sformatf("erasures %h, expected %h", c2_starts[0].erasures, expected));
    end
    wait_free(0);
    check((st_starts.size() == 1) && (st_starts[0].half == 0) && (st_starts[0].sds == 10), "stream of half 0 with its number");
    check(erasure_hold_errors == 0, "erasures held through C2");

    $display("test: rows missing at close and the idle rule");
    reset_dut();
    cfg_idle_limit = 16'd2;
    c1_busy = 2'b01;
    for (int row = 0; row < 60; row++) begin
      offer(20, row, OUTCOME_ACCEPT, 0);
      if (row != 7) begin
        land(0, row);
      end
      if ((row < 50) && (row != 7)) begin
        c1_result(0, row, 1'b1);
      end
    end
    missing_before = missing_events;
    lane_active = 1'b0;
    wait_cycles(20);
    lane_active = 1'b1;
    wait_cycles(1);
    lane_active = 1'b0;
    start_cycle = cycle + 1;
    wait_cycles(40);
    check(missing_events - missing_before == 1, "idle rule closes the half");
    check(last_missing_cycle - start_cycle == 33, $sformatf("closed %0d cycles after the last activity, expected 32 idle cycles and the close", last_missing_cycle - start_cycle));
    check(last_missing_count == 5, $sformatf("missing rows %0d, expected 5", last_missing_count));
    for (int row = 50; row < 60; row++) begin
      c1_result(0, row, row != 52);
    end
    check(c2_starts.size() == 0, "C2 waits for C1");
    c1_busy = 2'b00;
    wait_cycles(5);
    expected = 64'h0;
    expected[7] = 1'b1;
    expected[52] = 1'b1;
    for (int row = 60; row < 64; row++) begin
      expected[row] = 1'b1;
    end
    check((c2_starts.size() == 1) && (c2_starts[0].erasures == expected), "erasures are the missing and failed rows");
    check(missing_total >= 5, "missing rows summed");
    lane_active = 1'b1;
    wait_free(0);

    $display("test: IDLE_LIMIT 0 disables the idle rule");
    cfg_idle_limit = 16'd0;
    offer(21, 0, OUTCOME_ACCEPT, 1);
    lane_active = 1'b0;
    wait_cycles(70000);
    check(state_of(1) == FILLING, "half stays open with IDLE_LIMIT 0");
    cfg_idle_limit = 16'd1;
    wait_cycles(2);
    check(state_of(1) == FINISHING, "half closes once the limit is set below the idle time");
    lane_active = 1'b1;
    cfg_idle_limit = 16'h0100;
    wait_free(1);

    $display("test: 128-cycle timer");
    reset_dut();
    offer(30, 0, OUTCOME_ACCEPT, 0);
    land(0, 0);
    offer(30, 1, OUTCOME_ACCEPT, 0);
    land(0, 1);
    missing_before = missing_events;
    offer(31, 0, OUTCOME_ACCEPT, 1);
    start_cycle = offer_cycle;
    wait_cycles(125);
    offer(30, 2, OUTCOME_ACCEPT, 0);
    check(offer_cycle - start_cycle == 127, $sformatf("late row offered %0d cycles after the open", offer_cycle - start_cycle));
    wait_cycles(3);
    check(missing_events - missing_before == 1, "timer closes the older half");
    check(last_missing_cycle - start_cycle == 129, $sformatf("closed %0d cycles after the other half opened, expected 128 and the event register", last_missing_cycle - start_cycle));
    check(last_missing_count == 62, $sformatf("missing rows %0d, expected 62", last_missing_count));
    check((state_of(0) == FINISHING) && (state_of(1) == FILLING), "half 0 finishing, half 1 filling");
    offer(30, 3, OUTCOME_DROPPED);

    $display("test: header in the cycle its half closes");
    reset_dut();
    offer(32, 0, OUTCOME_ACCEPT, 0);
    offer(33, 0, OUTCOME_ACCEPT, 1);
    start_cycle = offer_cycle;
    wait_cycles(126);
    pushes_before = pushes;
    fork
      offer(32, 1, OUTCOME_DROPPED);
      land(0, 0);
    join
    check(pushes == pushes_before, "landing in the close cycle ignored");
    check(offer_cycle - start_cycle == 128, $sformatf("header offered %0d cycles after the open", offer_cycle - start_cycle));
    check(state_of(0) == FINISHING, "half closed with the header");

    $display("test: drain order over several sub-datasets");
    reset_dut();
    c2_delay = 200;
    st_delay = 300;
    offer(40, 0, OUTCOME_ACCEPT, 0);
    offer(41, 0, OUTCOME_ACCEPT, 1);
    wait_cycles(150);
    check(state_of(0) >= FINISHING, "first half closed by the timer");
    for (int row = 1; row < 64; row++) begin
      offer(41, row, OUTCOME_ACCEPT, 1);
      land(1, row);
    end
    land(1, 0);
    wait_cycles(3);
    check(state_of(1) == FINISHING, "second half closed on 64 rows");
    check(last_missing_count == 0, $sformatf("missing rows of half 1 %0d, expected 0", last_missing_count));
    check((state_of(0) == IN_C2) || (state_of(0) == STREAMING), "first half draining");
    check((c2_starts.size() == 1) && (c2_starts[0].half == 0), "only the older half started");
    wait_free(0);
    offer(42, 0, OUTCOME_ACCEPT, 0);
    wait_free(1);
    wait_cycles(150);
    offer(43, 0, OUTCOME_ACCEPT, 1);
    wait_free(0);
    cfg_idle_limit = 16'd1;
    lane_active = 1'b0;
    wait_free(1);
    lane_active = 1'b1;
    cfg_idle_limit = 16'h0100;
    check(c2_starts.size() == 4, $sformatf("four C2 runs, saw %0d", c2_starts.size()));
    check(st_starts.size() == 4, $sformatf("four streams, saw %0d", st_starts.size()));
    if (st_starts.size() == 4) begin
      for (int index = 0; index < 4; index++) begin
        check((st_starts[index].sds == 40 + index) && (st_starts[index].half == index % 2), $sformatf("stream %0d carries sub-dataset %0d in half %0d", index, st_starts[index].sds, st_starts[index].half));
      end
      for (int index = 1; index < 4; index++) begin
        check(c2_starts[index].cycle > st_starts[index - 1].cycle + st_delay, "C2 waits until the previous stream ends");
      end
    end
    check(overlap_errors == 0, "never two halves in C2 or streaming");

    $display("test: older half drains first");
    reset_dut();
    c2_delay = 20;
    st_delay = 20;
    offer(44, 0, OUTCOME_ACCEPT, 0);
    offer(45, 0, OUTCOME_ACCEPT, 1);
    c1_busy = 2'b01;
    cfg_idle_limit = 16'd1;
    lane_active = 1'b0;
    wait_cycles(300);
    check((state_of(0) == FINISHING) && (state_of(1) == FINISHING), "both halves closed");
    check(c2_starts.size() == 0, "newer half waits for the older one");
    c1_busy = 2'b00;
    wait_cycles(5);
    check((c2_starts.size() == 1) && (c2_starts[0].half == 0), "older half starts first");
    wait_free(0);
    wait_free(1);
    check((c2_starts.size() == 2) && (c2_starts[1].half == 1), "newer half follows");
    lane_active = 1'b1;
    offer(46, 0, OUTCOME_ACCEPT, 0);
    lane_active = 1'b0;
    wait_free(0);
    lane_active = 1'b1;
    offer(47, 0, OUTCOME_ACCEPT, 1);
    land(1, 0);
    offer(48, 0, OUTCOME_ACCEPT, 0);
    c1_busy = 2'b10;
    lane_active = 1'b0;
    wait_cycles(300);
    check((state_of(0) == FINISHING) && (state_of(1) == FINISHING), "both halves closed again");
    check((missing_counts[$-1] == 63) && (missing_counts[$] == 64), $sformatf("missing rows %0d then %0d, expected 63 for half 1 then 64 for half 0", missing_counts[$-1], missing_counts[$]));
    check(c2_starts.size() == 3, "half 0 waits for the older half 1");
    c1_busy = 2'b00;
    wait_cycles(5);
    check((c2_starts.size() == 4) && (c2_starts[3].half == 1), "older half 1 starts first");
    wait_free(1);
    wait_free(0);
    check((c2_starts.size() == 5) && (c2_starts[4].half == 0), "half 0 follows");
    lane_active = 1'b1;
    cfg_idle_limit = 16'h0100;

    $display("test: C2 start waits after the close");
    reset_dut();
    offer(46, 0, OUTCOME_ACCEPT, 0);
    for (int row = 1; row < 64; row++) begin
      offer(46, row, OUTCOME_ACCEPT, 0);
    end
    for (int row = 0; row < 64; row++) begin
      land(0, row);
    end
    start_cycle = cycle;
    wait_cycles(10);
    check((c2_starts.size() == 1) && (c2_starts[0].cycle - last_missing_cycle >= 2), $sformatf("C2 started %0d cycles after the close event", (c2_starts.size() == 1) ? c2_starts[0].cycle - last_missing_cycle : -1));
    wait_free(0);

    $display("test: dropping when no half is free");
    reset_dut();
    c2_delay = 20;
    st_delay = 20;
    stream_hold = 1'b1;
    offer(50, 0, OUTCOME_ACCEPT, 0);
    offer(51, 0, OUTCOME_ACCEPT, 1);
    wait_cycles(150);
    for (int row = 1; row < 64; row++) begin
      offer(51, row, OUTCOME_ACCEPT, 1);
      land(1, row);
    end
    land(1, 0);
    wait_cycles(100);
    check((state_of(0) == STREAMING) && (state_of(1) == FINISHING), "half 0 stalled in the stream, half 1 closed");
    offer(52, 0, OUTCOME_DROPPED);
    offer(52, 1, OUTCOME_DROPPED);
    offer(51, 5, OUTCOME_DROPPED);
    stream_hold = 1'b0;
    wait_free(0);
    offer(52, 2, OUTCOME_DROPPED);
    offer(53, 0, OUTCOME_ACCEPT, 0);
    offer(52, 3, OUTCOME_DROPPED);
    check(state_of(0) == FILLING, "next sub-dataset opens the freed half");
    wait_free(1);

    $display("test: dp_stop");
    reset_dut();
    c2_delay = 20;
    st_delay = 20;
    stream_hold = 1'b1;
    offer(60, 0, OUTCOME_ACCEPT, 0);
    offer(61, 0, OUTCOME_ACCEPT, 1);
    wait_cycles(200);
    check((state_of(0) == STREAMING) && (state_of(1) == FILLING), "one half streaming, one filling");
    dp_stop = 1'b1;
    wait_cycles(1);
    check((half_state == 6'd0) && (half_open == 2'b00), "dp_stop frees both halves");
    offer(61, 1, OUTCOME_DROPPED);
    offer(62, 0, OUTCOME_DROPPED);
    pushes_before = pushes;
    land(1, 0);
    stream_hold = 1'b0;
    wait_cycles(100);
    check(half_state == 6'd0, "halves stay free while dp_stop is high");
    check(pushes == pushes_before, "no landing taken while dp_stop is high");
    check(stop_start_errors == 0, "nothing starts while dp_stop is high");
    dp_stop = 1'b0;
    wait_cycles(1);
    offer(63, 0, OUTCOME_ACCEPT, 0);
    check(state_of(0) == FILLING, "a new sub-dataset opens after dp_stop");

    $display("test: counters");
    reset_dut();
    check(counter_values == '0, "counters clear on reset");
    offer(70, 0, OUTCOME_ACCEPT, 0);
    offer(70, 0, OUTCOME_DUPLICATE);
    offer(70, 0, OUTCOME_DUPLICATE);
    cfg_enable = 1'b0;
    offer(71, 0, OUTCOME_DROPPED);
    cfg_enable = 1'b1;
    cfg_idle_limit = 16'd1;
    lane_active = 1'b0;
    wait_cycles(40);
    lane_active = 1'b1;
    cfg_idle_limit = 16'h0100;
    ev_header_error = 1'b1;
    ev_c1_corrected = 4'd10;
    ev_c1_failed = 1'b1;
    ev_c2_corrected = 7'd100;
    ev_c2_failed = 4'd8;
    ev_packet = 1'b1;
    wait_cycles(3);
    ev_header_error = 1'b0;
    ev_c1_failed = 1'b0;
    ev_packet = 1'b0;
    wait_cycles(1);
    check(counter_values[0] == 16'd3, "HEADER_ERRORS");
    check(counter_values[1] == 16'd2, "DUPLICATE_ROWS");
    check(counter_values[2] == 16'd1, "DROPPED_ROWS");
    check(counter_values[3] == 16'd64, "MISSING_ROWS");
    check(counter_values[4] == 16'd40, "C1_CORRECTED_BYTES");
    check(counter_values[5] == 16'd3, "C1_FAILED_ROWS");
    check(counter_values[6] == 16'd400, "C2_CORRECTED_BYTES");
    check(counter_values[7] == 16'd32, "C2_FAILED_COLUMNS");
    check(counter_values[8] == 16'd3, "SUBDATASETS_OUT");
    wait_cycles(700);
    check(counter_values[6] == 16'hFFFF, "C2_CORRECTED_BYTES saturates");
    check(counter_values[4] == 16'd7040, "C1_CORRECTED_BYTES keeps counting");
    ev_c1_corrected = 4'd0;
    ev_c2_corrected = 7'd0;
    ev_c2_failed = 4'd0;

    check(overlap_errors == 0, "never two halves in C2 or streaming");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
