// Half close checks testbench
`timescale 1ns/1ps
module dsb_close_checks_tb #(
  parameter int C2_LANES = 4
);
  import dsb_tb_pkg::*;

  localparam real CLK_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int  RUN_LIMIT = 80000;
  localparam int  PACKET_LIMIT = 40000;

  // Clocks
  real    clk_period = CLK_PERIOD;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   tck = 1'b0;
  longint cycle = 0;

  // Resets and test pins. The TAP stays in Test-Logic-Reset with tms high.
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;

  // Design pins
  wire [127:0] lane_data;
  wire [15:0]  lane_valid;
  wire [15:0]  lane_start;
  wire [63:0]  axis_tdata;
  wire         axis_tvalid;
  wire         axis_tlast;
  wire [7:0]   axis_tuser;
  wire [7:0]   axis_tid;
  wire         axis_tready = 1'b1;
  wire [7:0]   ring_in_data;
  wire         ring_in_frame;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;
  wire         tdo;
  wire         tdo_en;
  wire [15:0]  scan_out;

  yardarm_dsb #(
    .C2_LANES (C2_LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_start     (lane_start),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tlast     (axis_tlast),
    .axis_tuser     (axis_tuser),
    .axis_tid       (axis_tid),
    .axis_tready    (axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  dsb_lane_driver u_lanes (
    .clk        (clk),
    .cycle      (cycle),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_start (lane_start)
  );

  dsb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Core clock
  initial begin
    #(1.7);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Register ring clock
  initial begin
    #3.1;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // TAP clock
  initial begin
    #11.3;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

  //--------------------------------------------------------------------------
  // Outcome of the part

  string part_name = "";
  string step = "start";
  string failures [$];

  function automatic void fail(string text);
    failures.push_back(text);
    $display("[%t] MISS %s", $realtime, text);
  endfunction

  //--------------------------------------------------------------------------
  // Lanes as the design samples them. A byte arrives in the cycle whose
  // rising edge sees its lane_valid high, which is the lane driver's cycle
  // number for that byte.

  clocking lanes_in @(posedge clk);
    default input #1step;
    input lane_valid, lane_start, cycle;
  endclocking

  longint lane_last [LANES];
  int     lane_bytes [LANES];
  longint header_ends [LANES][$];
  longint row_ends [LANES][$];
  longint last_lane_byte = -1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_last[lane] = -1;
      lane_bytes[lane] = 0;
    end
  end

  always @(lanes_in) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes_in.lane_valid[lane] === 1'b1) begin
        if (lane_last[lane] >= 0 && lanes_in.cycle - lane_last[lane] < BYTE_GAP) begin
          fail($sformatf("stimulus: lane %0d bytes in cycles %0d and %0d, closer than %0d",
                         lane, lane_last[lane], lanes_in.cycle, BYTE_GAP));
        end
        lane_last[lane] = lanes_in.cycle;
        last_lane_byte = lanes_in.cycle;
        if (lanes_in.lane_start[lane] === 1'b1) lane_bytes[lane] = 0;
        lane_bytes[lane]++;
        if (lane_bytes[lane] == HEADER_BYTES) header_ends[lane].push_back(lanes_in.cycle);
        if (lane_bytes[lane] == PAIR_BYTES) row_ends[lane].push_back(lanes_in.cycle);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Output stream against the clean case's packet

  clocking stream_in @(posedge clk);
    default input #1step;
    input axis_tdata, axis_tvalid, axis_tlast, axis_tuser, axis_tid, rst_n, cycle;
  endclocking

  int         stream_tid = -1;
  int         beats = 0;
  int         extra_beats = 0;
  int         first_wrong_byte = -1;
  int         first_wrong_user = -1;
  logic [7:0] first_user_value = 8'h00;
  int         wrong_byte_beats = 0;
  int         wrong_user_beats = 0;
  int         wrong_tid_beats = 0;
  int         wrong_last_beats = 0;
  longint     first_beat_cycle = -1;
  longint     last_beat_cycle = -1;
  bit         unknown_valid = 0;

  function automatic void take_beat();
    logic [79:0] word;
    logic [7:0] mask;
    bit wrong;
    if (beats >= BEATS) begin
      extra_beats++;
      beats++;
      return;
    end
    if (beats == 0) first_beat_cycle = stream_in.cycle;
    last_beat_cycle = stream_in.cycle;
    word = out_beat(CASE_CLEAN, beats);
    mask = word[79:72];

    // Compare the payload where the case defines it
    wrong = 0;
    for (int index = 0; index < 8; index++) begin
      if (mask[index] && stream_in.axis_tdata[index * 8 +: 8] !== word[index * 8 +: 8]) wrong = 1;
    end
    if (wrong) begin
      wrong_byte_beats++;
      if (first_wrong_byte < 0) first_wrong_byte = beats;
    end
    if (stream_in.axis_tuser !== word[71:64]) begin
      wrong_user_beats++;
      if (first_wrong_user < 0) begin
        first_wrong_user = beats;
        first_user_value = stream_in.axis_tuser;
      end
    end
    if (stream_in.axis_tid !== stream_tid[7:0]) wrong_tid_beats++;
    if (stream_in.axis_tlast !== (beats == BEATS - 1)) wrong_last_beats++;
    beats++;
    if (beats == BEATS) progress($sformatf("stream: packet of %0d beats from cycle %0d to %0d",
                                           BEATS, first_beat_cycle, last_beat_cycle));
  endfunction

  always @(stream_in) begin
    if (stream_in.rst_n === 1'b1) begin
      if ($isunknown(stream_in.axis_tvalid)) begin
        if (!unknown_valid) fail("stream: axis_tvalid is unknown");
        unknown_valid = 1;
      end else if (stream_in.axis_tvalid) begin
        take_beat();
      end
    end
  end

  //--------------------------------------------------------------------------
  // Waits

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_edge(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // A copy of a counter, or a register write, crosses within 16 ring_clk
  // cycles plus 8 clk cycles
  task automatic wait_exchange();
    wait_ring(17);
    wait_clk(8);
  endtask

  //--------------------------------------------------------------------------
  // Register ring

  task automatic write_register(input logic [5:0] address, input logic [15:0] value, input string name);
    logic [15:0] found;
    bit error;
    u_ring.write(address, value, error);
    if (error) fail($sformatf("ring: write of %s returned the error bit", name));
    u_ring.read(address, found, error);
    if (error || found !== value) fail($sformatf("ring: %s reads 0x%04h after writing 0x%04h", name, found, value));
    wait_exchange();
    progress($sformatf("ring: %s = %0d, taken by the core", name, value));
  endtask

  task automatic read_counters(output counter_set_t values);
    bit error;
    for (int index = 0; index < COUNTERS; index++) begin
      u_ring.read(REG_COUNTERS + index, values[index], error);
      if (error) fail($sformatf("ring: read of %s returned the error bit", COUNTER_NAMES[index]));
    end
  endtask

  //--------------------------------------------------------------------------
  // Start of every part

  task automatic power_up();
    logic [15:0] value;
    bit error;
    #400;
    u_ring.checking = 1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    wait_ring(4);
    wait_clk(24);
    progress("resets released");

    u_ring.read(REG_ID, value, error);
    if (error || value !== ID_VALUE) fail($sformatf("ring: ID reads 0x%04h", value));
    u_ring.read(REG_CONTROL, value, error);
    if (error || value !== CONTROL_RESET) fail($sformatf("ring: CONTROL reads 0x%04h, ENABLE not set", value));
  endtask

  // Queue a pair and stop where the lane cannot start it when planned
  function automatic longint queue_pair(int lane, pair_t pair);
    longint last;
    last = u_lanes.add_pair(lane, pair);
    if (last != pair.start + BYTE_GAP * (pair.length - 1)) begin
      abandon($sformatf("stimulus: lane %0d cannot start row %0d in cycle %0d", lane, pair.row, pair.start));
    end
    return last;
  endfunction

  // Header-only copy of a row whose last header byte arrives in cycle header_end
  function automatic void queue_copy(int lane, int row, int tid, longint header_end);
    pair_t pair;
    pair = make_pair(CASE_CLEAN, row, tid);
    pair.length = HEADER_BYTES;
    pair.start = header_end - BYTE_GAP * (HEADER_BYTES - 1);
    void'(queue_pair(lane, pair));
  endfunction

  // Wait for the packet and a quiet stream after it
  task automatic wait_packet(input longint from);
    step = "waiting for the packet";
    while (beats < BEATS) begin
      @(posedge clk);
      if (cycle - from > PACKET_LIMIT) begin
        fail($sformatf("stream: %0d of %0d beats in the %0d cycles after the last lane byte", beats, BEATS, PACKET_LIMIT));
        return;
      end
    end
    wait_clk(500);
  endtask

  // Counter set from its nine values
  function automatic counter_set_t counts(int header_errors, int duplicates, int dropped, int missing,
                                          int c1_corrected, int c1_failed, int c2_corrected,
                                          int c2_failed, int packets);
    counter_set_t values;
    values[HEADER_ERRORS] = header_errors;
    values[DUPLICATE_ROWS] = duplicates;
    values[DROPPED_ROWS] = dropped;
    values[MISSING_ROWS] = missing;
    values[C1_CORRECTED_BYTES] = c1_corrected;
    values[C1_FAILED_ROWS] = c1_failed;
    values[C2_CORRECTED_BYTES] = c2_corrected;
    values[C2_FAILED_COLUMNS] = c2_failed;
    values[SUBDATASETS_OUT] = packets;
    return values;
  endfunction

  // Counter increments since base, compared in full
  function automatic counter_set_t increments(counter_set_t found, counter_set_t base);
    counter_set_t delta;
    for (int index = 0; index < COUNTERS; index++) delta[index] = found[index] - base[index];
    return delta;
  endfunction

  function automatic void check_increments(counter_set_t delta, counter_set_t wanted);
    string text;
    text = "";
    for (int index = 0; index < COUNTERS; index++) begin
      text = {text, $sformatf(" %s +%0d", COUNTER_NAMES[index], delta[index])};
      if (delta[index] !== wanted[index]) begin
        fail($sformatf("counters: %s grew by %0d, expected %0d", COUNTER_NAMES[index], delta[index], wanted[index]));
      end
    end
    progress({"counters:", text});
  endfunction

  function automatic void check_stream();
    if (unknown_valid) return;
    if (beats < BEATS) return;
    if (extra_beats != 0) fail($sformatf("stream: %0d beats after the packet", extra_beats));
    if (wrong_byte_beats != 0) fail($sformatf("stream: %0d beats with a wrong byte, the first at beat %0d", wrong_byte_beats, first_wrong_byte));
    if (wrong_user_beats != 0) begin
      fail($sformatf("stream: %0d beats with axis_tuser not 0, the first at beat %0d (0x%02h)",
                     wrong_user_beats, first_wrong_user, first_user_value));
    end
    if (wrong_tid_beats != 0) fail($sformatf("stream: %0d beats with axis_tid not 0x%02h", wrong_tid_beats, stream_tid));
    if (wrong_last_beats != 0) fail($sformatf("stream: axis_tlast wrong on %0d beats", wrong_last_beats));
  endfunction

  function automatic string beat_figure();
    string text;
    if (beats < BEATS) return $sformatf("%0d of %0d beats", beats, BEATS);
    if (first_wrong_byte < 0 && first_wrong_user < 0) return "no wrong beat";
    text = "first wrong beat";
    if (first_wrong_byte >= 0) text = {text, $sformatf(" %0d by data", first_wrong_byte)};
    else text = {text, " none by data"};
    if (first_wrong_user >= 0) text = {text, $sformatf(", %0d by axis_tuser 0x%02h", first_wrong_user, first_user_value)};
    else text = {text, ", none by axis_tuser"};
    return text;
  endfunction

  function automatic void report(counter_set_t delta);
    string figures;
    figures = $sformatf("rows landed %0d (MISSING_ROWS +%0d), DUPLICATE_ROWS +%0d, DROPPED_ROWS +%0d, %s",
                        ROWS - int'(delta[MISSING_ROWS]), delta[MISSING_ROWS], delta[DUPLICATE_ROWS],
                        delta[DROPPED_ROWS], beat_figure());
    $display("close figures: %s", figures);
  endfunction

  //--------------------------------------------------------------------------
  // Idle close. Sub-dataset 0x5A with all sixteen lanes in step: rows 0 to
  // 15 from cycle T, rows 16 to 21 on lanes 0 to 5 from T + 3,872, rows 32
  // to 47 from T + 7,744 and rows 48 to 63 from T + 11,616. Rows 22 to 31
  // are never sent. The last sixteen bytes arrive in L = T + 15,480, and the
  // idle rule with IDLE_LIMIT 1 closes the half 16 cycles later.

  task automatic run_idle_close();
    localparam int TID = 8'h5A;
    int round_lanes [4] = '{LANES, 6, LANES, LANES};
    counter_set_t base;
    counter_set_t found;
    counter_set_t delta;
    longint first;
    longint last;
    longint pair_end;
    pair_t pair;

    step = "configuration";
    write_register(REG_IDLE_LIMIT, 16'd1, "IDLE_LIMIT");
    read_counters(base);

    // Plan the four rounds
    step = "sending";
    stream_tid = TID;
    @(posedge clk);
    first = cycle + 20;
    last = 0;
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < round_lanes[round]; lane++) begin
        pair = make_pair(CASE_CLEAN, round * LANES + lane, TID);
        pair.start = first + round * PAIR_CYCLES;
        pair_end = queue_pair(lane, pair);
        if (pair_end > last) last = pair_end;
      end
    end
    if (last != first + 15480) abandon($sformatf("stimulus: last byte planned for T + %0d", last - first));
    progress($sformatf("idle close: T = cycle %0d, L = T + %0d = cycle %0d, 54 rows of 0x%02h planned",
                       first, last - first, last, TID));

    // Watch the lanes fall quiet
    wait_edge(last + 2);
    if (last_lane_byte != last) fail($sformatf("stimulus: last lane byte in cycle %0d, planned %0d", last_lane_byte, last));
    wait_edge(last + 16 + 2);
    if (last_lane_byte != last) fail($sformatf("stimulus: a lane byte in cycle %0d, after L", last_lane_byte));
    progress($sformatf("idle close: no lane_valid in cycles %0d to %0d, the half closes on the idle rule", last + 1, last + 16));

    // Packet with the ten missing rows restored, then the counters
    wait_packet(last);
    step = "counters";
    wait_exchange();
    read_counters(found);
    delta = increments(found, base);
    check_increments(delta, counts(0, 0, 0, 10, 0, 0, 10 * ROW_BYTES, 0, 1));
    check_stream();
    report(delta);
  endtask

  //--------------------------------------------------------------------------
  // Close on the 64th row. The rows in the last lanes end in cycle L, 40
  // cycles after the others (lane skew 40, within the 64 allowed at pair
  // starts). Header-only copies of an earlier row then end on the other
  // lanes at the given offsets from L. A copy that ends before L meets the
  // filling half and is a duplicate, and a copy that ends in L or later
  // finds the half closed and is dropped.

  task automatic run_full_close(input int tid, input int late_lanes, input int copy_row, input int offsets [$]);
    counter_set_t base;
    counter_set_t found;
    counter_set_t delta;
    int skew [LANES];
    int duplicates;
    int dropped;
    int copy_lane;
    longint first;
    longint last;
    longint pair_end;
    pair_t pair;

    step = "configuration";
    write_register(REG_IDLE_LIMIT, 16'd0, "IDLE_LIMIT");
    read_counters(base);

    // Plan all 64 rows, row 16 r + n in round r on lane n
    step = "sending";
    stream_tid = tid;
    for (int lane = 0; lane < LANES; lane++) skew[lane] = (lane >= LANES - late_lanes) ? 40 : 0;
    @(posedge clk);
    first = cycle + 20;
    last = 0;
    for (int round = 0; round < ROWS / LANES; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pair = make_pair(CASE_CLEAN, round * LANES + lane, tid);
        pair.start = first + round * PAIR_CYCLES + skew[lane];
        pair_end = queue_pair(lane, pair);
        if (pair_end > last) last = pair_end;
      end
    end
    progress($sformatf("full close: T = cycle %0d, rows 0 to 63 of 0x%02h, %s skewed by 40, L = T + %0d = cycle %0d",
                       first, tid, (late_lanes == 1) ? "lane 15" : $sformatf("lanes %0d to 15", LANES - late_lanes),
                       last - first, last));

    // Copies on the lanes that finished 40 cycles before L. Nothing follows
    // a copy on its lane, so its pair stays open to the end of the run.
    duplicates = 0;
    dropped = 0;
    foreach (offsets[index]) begin
      copy_lane = index;
      queue_copy(copy_lane, copy_row, tid, last + offsets[index]);
      if (offsets[index] < 0) duplicates++;
      else dropped++;
      progress($sformatf("full close: header-only copy of row %0d on lane %0d ends in L %s %0d",
                         copy_row, copy_lane, (offsets[index] < 0) ? "-" : "+",
                         (offsets[index] < 0) ? -offsets[index] : offsets[index]));
    end

    // Confirm the header ends at the pins
    wait_edge(last + offsets[offsets.size() - 1] + 2);
    if (last_lane_byte != last + offsets[offsets.size() - 1]) begin
      fail($sformatf("stimulus: last lane byte in cycle %0d, planned %0d", last_lane_byte, last + offsets[offsets.size() - 1]));
    end
    foreach (offsets[index]) begin
      if (header_ends[index].size() == 0 || header_ends[index][header_ends[index].size() - 1] != last + offsets[index]) begin
        fail($sformatf("stimulus: copy on lane %0d does not end in cycle %0d", index, last + offsets[index]));
      end
    end

    // Packet of all 64 rows, then the counters
    wait_packet(last);
    step = "counters";
    wait_exchange();
    read_counters(found);
    delta = increments(found, base);
    check_increments(delta, counts(0, duplicates, dropped, 0, 0, 0, 0, 0, 1));
    check_stream();
    report(delta);
  endtask

  //--------------------------------------------------------------------------
  // Close 128 cycles after the other half opens. Sub-dataset 0x8D sends
  // rows 0 to 47 on all lanes in step from cycle T. In the fourth round,
  // lanes 0 to 12 carry rows 48 to 60 with their last bytes between X - 60
  // and X + 2, and lanes 13 to 15 carry rows 61 to 63 cut short after 64
  // row bytes. A header-only pair of sub-dataset 0x9E on lane 13 is served
  // alone in H and opens half 1, so half 0 closes in X = H + 128. Lanes 14
  // and 15 send a bad header each shortly before H, so that the fifth pair
  // of every lane that has one starts within 64 cycles of the others, and
  // then header-only copies of rows 0 and 1 that end in X - 1 and X. Half 1
  // stays filling, because IDLE_LIMIT is 0 and no third sub-dataset comes.

  // Count header ends on all lanes from cycle from to cycle to
  function automatic int headers_between(longint from, longint to);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (header_ends[lane][index]) begin
        if (header_ends[lane][index] >= from && header_ends[lane][index] <= to) count++;
      end
    end
    return count;
  endfunction

  function automatic bit seen_in(longint ends [$], longint target);
    foreach (ends[index]) begin
      if (ends[index] == target) return 1;
    end
    return 0;
  endfunction

  task automatic run_timer_close();
    localparam int TID = 8'h8D;
    localparam int OTHER_TID = 8'h9E;
    localparam int TIMER = 128;
    localparam int ROW_LAST = BYTE_GAP * (PAIR_BYTES - 1);
    localparam int CUT_LENGTH = HEADER_BYTES + 64;
    int row_offsets [13] = '{-60, -50, -40, -32, -24, -16, -8, -4, -2, -1, 0, 1, 2};
    int cut_starts [3] = '{30, 40, 50};
    int bad_ends [2] = '{-40, -32};
    counter_set_t base;
    counter_set_t found;
    counter_set_t delta;
    logic [15:0] status;
    bit error;
    int missing;
    longint first;
    longint fourth;
    longint opened;
    longint close;
    pair_t pair;
    string text;

    step = "configuration";
    write_register(REG_IDLE_LIMIT, 16'd0, "IDLE_LIMIT");
    read_counters(base);

    // Plan rows 0 to 47 in three rounds
    step = "sending";
    stream_tid = TID;
    @(posedge clk);
    first = cycle + 20;
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pair = make_pair(CASE_CLEAN, round * LANES + lane, TID);
        pair.start = first + round * PAIR_CYCLES;
        void'(queue_pair(lane, pair));
      end
    end

    // Place X so that the earliest fourth-round row starts in T + 3 pairs
    fourth = first + 3 * PAIR_CYCLES;
    close = fourth - row_offsets[0] + ROW_LAST;
    opened = close - TIMER;
    progress($sformatf("timer close: T = cycle %0d, H = cycle %0d, X = H + %0d = cycle %0d",
                       first, opened, TIMER, close));

    // Plan rows 48 to 60 around X
    missing = 0;
    foreach (row_offsets[lane]) begin
      pair = make_pair(CASE_CLEAN, 48 + lane, TID);
      pair.start = close + row_offsets[lane] - ROW_LAST;
      void'(queue_pair(lane, pair));
      if (row_offsets[lane] > 0) missing++;
      if (row_offsets[lane] == 0) text = "X";
      else if (row_offsets[lane] < 0) text = $sformatf("X - %0d", -row_offsets[lane]);
      else text = $sformatf("X + %0d", row_offsets[lane]);
      progress($sformatf("timer close: row %0d on lane %0d starts in cycle %0d and ends in %s", 48 + lane, lane, pair.start, text));
    end

    // Cut rows 61 to 63 short on lanes 13 to 15
    foreach (cut_starts[index]) begin
      pair = make_pair(CASE_CLEAN, 61 + index, TID);
      pair.start = fourth + cut_starts[index];
      pair.length = CUT_LENGTH;
      void'(queue_pair(13 + index, pair));
      missing++;
    end
    progress($sformatf("timer close: rows 61 to 63 cut after %0d row bytes, fourth-round starts span cycles %0d to %0d",
                       CUT_LENGTH - HEADER_BYTES, fourth, close + row_offsets[12] - ROW_LAST));

    // Open half 1 in H and send the bad headers before it
    queue_copy(13, 0, OTHER_TID, opened);
    foreach (bad_ends[index]) begin
      pair = make_pair(CASE_CLEAN, 0, TID);
      pair.bad_crc = 1;
      pair.length = HEADER_BYTES;
      pair.start = opened + bad_ends[index] - BYTE_GAP * (HEADER_BYTES - 1);
      void'(queue_pair(14 + index, pair));
    end
    progress($sformatf("timer close: header of 0x%02h on lane 13 ends in H, bad headers on lanes 14 and 15 in H - 40 and H - 32",
                       OTHER_TID));

    // Copies of rows 0 and 1 in X - 1 and X
    queue_copy(14, 0, TID, close - 1);
    queue_copy(15, 1, TID, close);
    progress("timer close: header-only copies of row 0 on lane 14 end in X - 1, of row 1 on lane 15 in X");

    // Confirm the planned cycles at the pins
    wait_edge(close + row_offsets[12] + 2);
    if (last_lane_byte != close + row_offsets[12]) begin
      fail($sformatf("stimulus: last lane byte in cycle %0d, planned %0d", last_lane_byte, close + row_offsets[12]));
    end
    foreach (row_offsets[lane]) begin
      if (!seen_in(row_ends[lane], close + row_offsets[lane])) begin
        fail($sformatf("stimulus: row %0d on lane %0d does not end in cycle %0d", 48 + lane, lane, close + row_offsets[lane]));
      end
    end
    if (!seen_in(header_ends[13], opened)) fail($sformatf("stimulus: header on lane 13 does not end in H = %0d", opened));
    foreach (bad_ends[index]) begin
      if (!seen_in(header_ends[14 + index], opened + bad_ends[index])) begin
        fail($sformatf("stimulus: bad header on lane %0d does not end in cycle %0d", 14 + index, opened + bad_ends[index]));
      end
    end
    if (!seen_in(header_ends[14], close - 1)) fail($sformatf("stimulus: copy on lane 14 does not end in X - 1 = %0d", close - 1));
    if (!seen_in(header_ends[15], close)) fail($sformatf("stimulus: copy on lane 15 does not end in X = %0d", close));

    // Check that no other header can still wait at the arbiter in H, X - 1 or X
    if (headers_between(opened - LANES, opened) != 1) begin
      fail($sformatf("stimulus: %0d headers end in cycles H - %0d to H", headers_between(opened - LANES, opened), LANES));
    end
    if (headers_between(close - 1 - LANES, close) != 2) begin
      fail($sformatf("stimulus: %0d headers end in cycles X - %0d to X", headers_between(close - 1 - LANES, close), LANES + 1));
    end
    progress("timer close: row ends and header ends seen at the pins as planned");

    // Packet with the missing rows restored, then the counters
    wait_packet(close);
    step = "counters";
    wait_exchange();
    read_counters(found);
    delta = increments(found, base);
    check_increments(delta, counts(2, 1, 1, missing, 0, 0, missing * ROW_BYTES, 0, 1));

    // Half 0 is free again and half 1 still fills
    u_ring.read(REG_STATUS, status, error);
    if (error || status !== 16'h0010) fail($sformatf("ring: STATUS reads 0x%04h, expected 0x0010", status));
    else progress("ring: STATUS 0x0010, half 0 free and half 1 filling");
    check_stream();
    report(delta);
  endtask

  //--------------------------------------------------------------------------
  // Select the part and keep a watchdog on it

  initial begin
    $timeformat(-9, 1, " ns", 14);
    if (!$value$plusargs("part=%s", part_name)) part_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = CLK_PERIOD;
    fork
      begin
        #(RUN_LIMIT * clk_period + 100000.0);
        $display("close figures: none, watchdog at step '%s' after %0d cycles", step, RUN_LIMIT);
        abandon($sformatf("watchdog: part %s did not finish", part_name));
      end
    join_none
    progress($sformatf("part %s, C2_LANES %0d, clk period %0.3f ns", part_name, C2_LANES, clk_period));

    load_case(CASE_CLEAN);
    power_up();
    case (part_name)
      "idle_close": run_idle_close();
      "full_close": run_full_close(8'h6B, 1, 0, '{-3, -1, 0, 1, 2, 3, 5, 8, 16});
      "full_close_twelve": run_full_close(8'h7C, 12, 1, '{2, 4, 7, 12});
      "timer_close": run_timer_close();
      default: abandon($sformatf("no part named '%s'", part_name));
    endcase

    if (failures.size() == 0 && misses == 0) begin
      $display("%s: bench checks passed", part_name);
    end else begin
      $display("%s: bench checks failed, %0d misses", part_name, failures.size() + misses);
    end
    $finish;
  end

endmodule
