// Race checks testbench
`timescale 1ns/1ps
module dsb_race_checks_tb #(
  parameter int C2_LANES = 4
);
  import dsb_tb_pkg::*;

  localparam real CLK_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int  RUN_LIMIT = 130000;
  localparam int  PACKET_LIMIT = 40000;

  // Clocks
  real    clk_period = CLK_PERIOD;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   tck = 1'b0;
  longint cycle = 0;

  // Resets, test pins and the host's ready
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic        axis_tready = 1'b1;

  // Design pins
  wire [127:0] lane_data;
  wire [15:0]  lane_valid;
  wire [15:0]  lane_start;
  wire [63:0]  axis_tdata;
  wire         axis_tvalid;
  wire         axis_tlast;
  wire [7:0]   axis_tuser;
  wire [7:0]   axis_tid;
  wire [7:0]   ring_in_data;
  wire         ring_in_frame;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;
  wire         tms;
  wire         tdi;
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

  dsb_tap_master u_tap (
    .tck    (tck),
    .cycle  (cycle),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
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
  string figures [$];

  function automatic void fail(string text);
    failures.push_back(text);
    $display("[%t] MISS %s", $realtime, text);
  endfunction

  function automatic void figure(string text);
    figures.push_back(text);
    $display("race figures: %s", text);
  endfunction

  //--------------------------------------------------------------------------
  // Lanes as the design samples them

  clocking lanes_in @(posedge clk);
    default input #1step;
    input lane_valid, lane_start, cycle;
  endclocking

  int     lane_bytes [LANES];
  longint lane_last [LANES];
  longint start_cycles [LANES][$];
  longint header_ends [LANES][$];
  longint last_lane_byte = -1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bytes[lane] = 0;
      lane_last[lane] = -1;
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
        if (lanes_in.lane_start[lane] === 1'b1) begin
          lane_bytes[lane] = 0;
          start_cycles[lane].push_back(lanes_in.cycle);
        end
        lane_bytes[lane]++;
        if (lane_bytes[lane] == HEADER_BYTES) header_ends[lane].push_back(lanes_in.cycle);
      end
    end
  end

  function automatic bit seen_in(longint ends [$], longint target);
    foreach (ends[index]) begin
      if (ends[index] == target) return 1;
    end
    return 0;
  endfunction

  function automatic int headers_between(longint from, longint to);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < header_ends[lane].size(); index++) begin
        if (header_ends[lane][index] >= from && header_ends[lane][index] <= to) count++;
      end
    end
    return count;
  endfunction

  //--------------------------------------------------------------------------
  // Output stream. Every beat that the host takes is kept for the checks,
  // and a presented beat must hold until it is taken.

  typedef struct {
    logic [63:0] data;
    logic [7:0]  user;
    logic [7:0]  tid;
    logic        last;
    longint      cycle;
  } beat_t;

  clocking stream_in @(posedge clk);
    default input #1step;
    input axis_tdata, axis_tvalid, axis_tready, axis_tlast, axis_tuser, axis_tid, rst_n, cycle;
  endclocking

  beat_t  taken [$];
  int     stall_after = -1;
  longint stall_cycle = -1;
  bit     unknown_valid = 0;
  bit     held = 0;
  beat_t  held_beat;
  int     hold_breaks = 0;

  always @(stream_in) begin
    beat_t beat;
    if (stream_in.rst_n === 1'b1) begin
      beat.data = stream_in.axis_tdata;
      beat.user = stream_in.axis_tuser;
      beat.tid = stream_in.axis_tid;
      beat.last = stream_in.axis_tlast;
      beat.cycle = stream_in.cycle;

      // Presented beat held until taken
      if (held && (stream_in.axis_tvalid !== 1'b1 || beat.data !== held_beat.data || beat.user !== held_beat.user
                   || beat.tid !== held_beat.tid || beat.last !== held_beat.last)) begin
        hold_breaks++;
        if (hold_breaks == 1) begin
          fail($sformatf("stream: beat %0d presented from cycle %0d changed or fell in cycle %0d before axis_tready took it",
                         taken.size(), held_beat.cycle, beat.cycle));
        end
      end

      if ($isunknown(stream_in.axis_tvalid)) begin
        if (!unknown_valid) fail($sformatf("stream: axis_tvalid is unknown in cycle %0d", beat.cycle));
        unknown_valid = 1;
        held = 0;
      end else if (stream_in.axis_tvalid && stream_in.axis_tready === 1'b1) begin
        taken.push_back(beat);
        held = 0;
      end else if (stream_in.axis_tvalid) begin
        if (!held) held_beat = beat;
        held = 1;
        if (stall_cycle < 0 && stall_after >= 0 && taken.size() == stall_after) stall_cycle = beat.cycle;
      end else begin
        held = 0;
      end

      // Stall the host once the planned beat count is taken
      if (stall_after >= 0 && taken.size() == stall_after && stall_cycle < 0) axis_tready <= 1'b0;
    end
  end

  task automatic raise_ready();
    @(posedge clk);
    axis_tready <= 1'b1;
    progress($sformatf("stream: axis_tready raised for cycle %0d on", cycle + 1));
  endtask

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

  // Wait for a number of taken beats and a quiet stream after them
  task automatic wait_beats(input int count, input longint from, input string what);
    while (taken.size() < count) begin
      @(posedge clk);
      if (cycle - from > PACKET_LIMIT) begin
        fail($sformatf("stream: %0d of %0d beats %s in the %0d cycles from cycle %0d",
                       taken.size(), count, what, PACKET_LIMIT, from));
        return;
      end
    end
    wait_clk(500);
  endtask

  //--------------------------------------------------------------------------
  // Register ring and TAP

  task automatic write_register(input logic [5:0] address, input logic [15:0] value, input string name);
    logic [15:0] found;
    bit error;
    u_ring.write(address, value, error);
    if (error) fail($sformatf("ring: write of %s returned the error bit", name));
    u_ring.read(address, found, error);
    if (error || found !== value) fail($sformatf("ring: %s reads 0x%04h after writing 0x%04h", name, found, value));
    wait_exchange();
    progress($sformatf("ring: %s = 0x%04h, taken by the core", name, value));
  endtask

  task automatic read_register(input logic [5:0] address, input string name, output logic [15:0] value);
    bit error;
    u_ring.read(address, value, error);
    if (error || $isunknown(value)) begin
      fail($sformatf("ring: read of %s returned %s", name, error ? "the error bit" : "unknown bits"));
      value = 16'hFFFF;
    end
  endtask

  task automatic read_counters(output counter_set_t values);
    for (int index = 0; index < COUNTERS; index++) begin
      read_register(REG_COUNTERS + index, COUNTER_NAMES[index], values[index]);
    end
  endtask

  function automatic counter_set_t counts(int duplicates, int missing, int c2_failed, int packets);
    counter_set_t values;
    for (int index = 0; index < COUNTERS; index++) values[index] = 16'h0;
    values[DUPLICATE_ROWS] = duplicates;
    values[MISSING_ROWS] = missing;
    values[C2_FAILED_COLUMNS] = c2_failed;
    values[SUBDATASETS_OUT] = packets;
    return values;
  endfunction

  function automatic counter_set_t increments(counter_set_t found, counter_set_t base);
    counter_set_t delta;
    for (int index = 0; index < COUNTERS; index++) delta[index] = found[index] - base[index];
    return delta;
  endfunction

  function automatic void check_increments(counter_set_t delta, counter_set_t wanted, string label);
    string text;
    text = "";
    for (int index = 0; index < COUNTERS; index++) begin
      text = {text, $sformatf(" %s +%0d", COUNTER_NAMES[index], delta[index])};
      if (delta[index] !== wanted[index]) begin
        fail($sformatf("counters, %s: %s grew by %0d, expected %0d", label, COUNTER_NAMES[index],
                       delta[index], wanted[index]));
      end
    end
    progress({"counters:", text});
  endfunction

  // Scan the MBIST register with the request bit given, back in Run-Test/Idle
  task automatic bist_scan(input bit request, output logic [17:0] result);
    logic [63:0] captured;
    u_tap.scan_dr(18, {63'h0, request}, captured);
    result = captured[17:0];
  endtask

  //--------------------------------------------------------------------------
  // Start of every part

  task automatic power_up();
    logic [15:0] value;
    #400;
    u_ring.checking = 1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    wait_ring(4);
    wait_clk(24);
    progress("resets released");

    read_register(REG_ID, "ID", value);
    if (value !== ID_VALUE) fail($sformatf("ring: ID reads 0x%04h", value));
    read_register(REG_CONTROL, "CONTROL", value);
    if (value !== CONTROL_RESET) fail($sformatf("ring: CONTROL reads 0x%04h, ENABLE not set", value));
  endtask

  function automatic longint queue_pair(int lane, pair_t pair);
    longint last;
    last = u_lanes.add_pair(lane, pair);
    if (last != pair.start + BYTE_GAP * (pair.length - 1)) begin
      abandon($sformatf("stimulus: lane %0d cannot start row %0d in cycle %0d", lane, pair.row, pair.start));
    end
    return last;
  endfunction

  // Whole sub-dataset at full rate, row 16 n + lane in round n, all lanes in step
  function automatic longint queue_subdataset(int tid, longint first);
    pair_t pair;
    longint last;
    last = 0;
    for (int round = 0; round < ROWS / LANES; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pair = make_pair(CASE_CLEAN, round * LANES + lane, tid);
        pair.start = first + round * PAIR_CYCLES;
        last = queue_pair(lane, pair);
      end
    end
    return last;
  endfunction

  //--------------------------------------------------------------------------
  // Abandoned pair released right after its header was served. Row 63 of
  // sub-dataset tid lands alone on lane s, so that s is the lane served
  // last. In cycle H the headers of several copies of row 63 end on lanes
  // s + 1 onwards, and a header-only pair of row r ends on the next lane v,
  // which the arbiter reaches in H + ahead. Lane v starts a pair of row 40
  // in H + 8, which abandons row r. A whole copy of row r on lane s ends
  // its header in H + 48 and must land as a first copy. With 61 rows
  // missing every column fails C2, so each landed row leaves as received.

  localparam int NEXT_ROW = 40;
  localparam int COPY_HEADER_END = 48;
  localparam int COPY_ROW = 63;

  task automatic run_release_round(input int tid, input int served, input int ahead, input int row);
    counter_set_t base;
    counter_set_t found;
    counter_set_t delta;
    int lane_v;
    int copy_lane;
    int wrong_rows [ROWS];
    int row_words;
    int wrong_user;
    int wrong_tid;
    int wrong_last;
    bit landed [ROWS];
    longint first;
    longint batch;
    longint last;
    longint pair_end;
    pair_t pair;
    beat_t beat;
    logic [7:0] expected;
    string text;

    lane_v = (served + ahead + 1) % LANES;
    read_counters(base);
    taken.delete();

    // Row 63 alone on lane s
    step = $sformatf("sub-dataset 0x%02h", tid);
    @(posedge clk);
    first = cycle + 20;
    pair = make_pair(CASE_CLEAN, COPY_ROW, tid);
    pair.start = first;
    batch = queue_pair(served, pair) + 64;

    // Copies of row 63, then the header of row r on lane v, all ending in H
    last = 0;
    for (int index = 1; index <= ahead; index++) begin
      copy_lane = (served + index) % LANES;
      pair = make_pair(CASE_CLEAN, COPY_ROW, tid);
      pair.start = batch - BYTE_GAP * (HEADER_BYTES - 1);
      pair_end = queue_pair(copy_lane, pair);
      if (pair_end > last) last = pair_end;
    end
    pair = make_pair(CASE_CLEAN, row, tid);
    pair.length = HEADER_BYTES;
    pair.start = batch - BYTE_GAP * (HEADER_BYTES - 1);
    void'(queue_pair(lane_v, pair));

    // Next pair on lane v one byte period later, and the copy of row r
    pair = make_pair(CASE_CLEAN, NEXT_ROW, tid);
    pair.start = batch + BYTE_GAP;
    pair_end = queue_pair(lane_v, pair);
    if (pair_end > last) last = pair_end;
    pair = make_pair(CASE_CLEAN, row, tid);
    pair.start = batch + COPY_HEADER_END - BYTE_GAP * (HEADER_BYTES - 1);
    pair_end = queue_pair(served, pair);
    if (pair_end > last) last = pair_end;
    progress($sformatf("release: 0x%02h, s = lane %0d, H = cycle %0d, %0d copies of row 63 on lanes %0d to %0d, row %0d on lane %0d served in H + %0d",
                       tid, served, batch, ahead, (served + 1) % LANES, (served + ahead) % LANES, row, lane_v, ahead));
    progress($sformatf("release: lane %0d starts row %0d in H + %0d, copy of row %0d on lane %0d ends its header in H + %0d, L = cycle %0d",
                       lane_v, NEXT_ROW, BYTE_GAP, row, served, COPY_HEADER_END, last));

    // Confirm the header ends and the abandoning lane_start at the pins
    wait_edge(batch + COPY_HEADER_END + 2);
    for (int index = 1; index <= ahead; index++) begin
      copy_lane = (served + index) % LANES;
      if (!seen_in(header_ends[copy_lane], batch)) fail($sformatf("stimulus: copy on lane %0d does not end its header in H", copy_lane));
    end
    if (!seen_in(header_ends[lane_v], batch)) fail($sformatf("stimulus: row %0d on lane %0d does not end its header in H", row, lane_v));
    if (!seen_in(start_cycles[lane_v], batch + BYTE_GAP)) fail($sformatf("stimulus: no lane_start on lane %0d in H + %0d", lane_v, BYTE_GAP));
    if (!seen_in(header_ends[served], batch + COPY_HEADER_END)) begin
      fail($sformatf("stimulus: copy of row %0d on lane %0d does not end its header in H + %0d", row, served, COPY_HEADER_END));
    end
    if (headers_between(batch - 2 * LANES, batch - 1) != 0 || headers_between(batch, batch) != ahead + 1
        || headers_between(batch + 1, batch + COPY_HEADER_END) != 2) begin
      fail($sformatf("stimulus: %0d, %0d and %0d headers end before H, in H and after H", headers_between(batch - 2 * LANES, batch - 1),
                     headers_between(batch, batch), headers_between(batch + 1, batch + COPY_HEADER_END)));
    end
    progress("release: header ends and lane_start seen at the pins as planned");

    // Idle close, then the packet
    wait_edge(last + 2);
    if (last_lane_byte != last) fail($sformatf("stimulus: last lane byte in cycle %0d, planned %0d", last_lane_byte, last));
    wait_beats(BEATS, last, $sformatf("of 0x%02h", tid));
    wait_exchange();
    read_counters(found);
    delta = increments(found, base);
    check_increments(delta, counts(ahead, ROWS - 3, ROW_BYTES, 1), $sformatf("0x%02h", tid));

    // Landed rows as received, every beat flagged
    for (int index = 0; index < ROWS; index++) begin
      landed[index] = (index == COPY_ROW || index == NEXT_ROW || index == row);
      wrong_rows[index] = 0;
    end
    wrong_user = 0;
    wrong_tid = 0;
    wrong_last = 0;
    if (taken.size() != BEATS) fail($sformatf("stream: packet of 0x%02h has %0d beats, not %0d", tid, taken.size(), BEATS));
    foreach (taken[index]) begin
      if (index >= BEATS) break;
      beat = taken[index];
      if (beat.user !== 8'hFF) wrong_user++;
      if (beat.tid !== tid[7:0]) wrong_tid++;
      if (beat.last !== (index == BEATS - 1)) wrong_last++;
      if (landed[index / ROW_WORDS]) begin
        for (int position = 0; position < 8; position++) begin
          expected = row_byte(CASE_CLEAN, index / ROW_WORDS, (index % ROW_WORDS) * 8 + position);
          if (beat.data[position * 8 +: 8] !== expected) begin
            wrong_rows[index / ROW_WORDS]++;
            break;
          end
        end
      end
    end
    if (wrong_rows[row] != 0) begin
      fail($sformatf("stream: row %0d of 0x%02h differs from its copy in %0d of %0d words", row, tid, wrong_rows[row], ROW_WORDS));
    end
    if (wrong_rows[COPY_ROW] != 0) fail($sformatf("stream: row 63 of 0x%02h differs from the received row in %0d words", tid, wrong_rows[COPY_ROW]));
    if (wrong_rows[NEXT_ROW] != 0) fail($sformatf("stream: row %0d of 0x%02h differs from the received row in %0d words", NEXT_ROW, tid, wrong_rows[NEXT_ROW]));
    if (wrong_user != 0) fail($sformatf("stream: %0d beats of 0x%02h with axis_tuser not 0xFF", wrong_user, tid));
    if (wrong_tid != 0) fail($sformatf("stream: %0d beats with axis_tid not 0x%02h", wrong_tid, tid));
    if (wrong_last != 0) fail($sformatf("stream: axis_tlast wrong on %0d beats of 0x%02h", wrong_last, tid));
    if (hold_breaks != 0) fail($sformatf("stream: %0d presented beats not held", hold_breaks));

    row_words = ROW_WORDS - wrong_rows[row];
    text = $sformatf("0x%02h s=%0d v=%0d row %0d served in H+%0d: DUPLICATE_ROWS +%0d, MISSING_ROWS +%0d, row %0d as its copy in %0d of %0d words, %0d beats",
                     tid, served, lane_v, row, ahead, delta[DUPLICATE_ROWS], delta[MISSING_ROWS], row, row_words,
                     ROW_WORDS, taken.size());
    figure(text);
  endtask

  // Reset the core alone and wait for the ring node's next exchange
  task automatic reset_core();
    rst_n = 1'b0;
    wait_ring(5);
    rst_n = 1'b1;
    wait_clk(24);
    wait_exchange();
    progress("core reset, IDLE_LIMIT taken again from the ring node");
  endtask

  // Each round from its own reset, so that both use half 0 with every lane
  // as reset left it
  task automatic run_release(input int ahead);
    write_register(REG_IDLE_LIMIT, 16'h0020, "IDLE_LIMIT");
    run_release_round(8'h31, 3, ahead, 20);
    reset_core();
    run_release_round(8'h32, 12, ahead, 27);
  endtask

  // The H + 6 round again, now in half 1 after a round in half 0, with a
  // lane v that has accepted no row since reset
  task automatic run_release_half1();
    write_register(REG_IDLE_LIMIT, 16'h0020, "IDLE_LIMIT");
    run_release_round(8'h32, 12, 8, 27);
    run_release_round(8'h31, 3, 6, 20);
  endtask

  //--------------------------------------------------------------------------
  // BIST request cleared around a stalled packet. Sub-dataset N leaves with
  // axis_tready high until the host stalls with beat k presented. BIST is
  // requested, then cleared about 300 cycles later. Sub-dataset N+1 starts
  // 100 cycles after the restart bound of 72 cycles from the falling tck
  // edge of the clear. The host raises axis_tready at the point the variant
  // names and keeps it high. The stream must carry beats 0 to k of N, one
  // closing beat and then all of N+1.

  localparam int READY_AFTER_REQUEST = 0;
  localparam int READY_IN_C2 = 1;
  localparam int READY_LATE = 2;

  localparam int RESTART_LIMIT = 72;
  localparam int CLEAR_GAP = 300;
  localparam int READY_LATE_DELAY = 15360;

  task automatic run_bist_clear(input int stall_beat, input int ready_point);
    localparam int TID = 8'h45;
    localparam int NEXT_TID = 8'h46;
    counter_set_t base;
    counter_set_t found;
    counter_set_t delta;
    logic [17:0] result;
    logic [15:0] status;
    logic [79:0] word;
    logic [7:0] mask;
    longint first;
    longint last;
    longint requested;
    longint cleared;
    longint restart;
    longint next_first;
    longint next_last;
    longint ready_cycle;
    longint timer;
    int wrong_beats;
    int first_wrong;
    int next_beats;
    int total;
    bit active_at_clear;
    logic [15:0] ready_status;
    logic [15:0] mid_status;
    string ready_text;
    string closing_text;
    bit wrong;
    beat_t beat;
    string text;

    u_tap.load_ir(IR_MBIST);
    read_counters(base);
    ready_cycle = -1;

    // Sub-dataset N with the stall planned after beat k - 1
    step = "sub-dataset N";
    stall_after = stall_beat;
    @(posedge clk);
    first = cycle + 20;
    last = queue_subdataset(TID, first);
    progress($sformatf("bist clear: 64 rows of N = 0x%02h from cycle %0d to %0d, stall with beat %0d presented",
                       TID, first, last, stall_beat));
    timer = cycle;
    while (stall_cycle < 0) begin
      @(posedge clk);
      if (cycle - timer > 2 * PACKET_LIMIT) abandon($sformatf("stream: %0d beats of N, never reached beat %0d", taken.size(), stall_beat));
    end
    read_register(REG_STATUS, "STATUS", status);
    progress($sformatf("bist clear: beat %0d presented and stalled from cycle %0d, STATUS 0x%04h", stall_beat, stall_cycle, status));

    // Request BIST, then clear it about CLEAR_GAP cycles later
    step = "BIST request";
    bist_scan(1'b1, result);
    requested = u_tap.update_dr_cycle;
    progress($sformatf("bist clear: request in Update-DR at cycle %0d, MBIST captured 0x%05h", requested, result));
    if (ready_point == READY_AFTER_REQUEST) begin
      wait_edge(requested + 100);
      ready_status = status;
      raise_ready();
      ready_cycle = cycle + 1;
    end
    wait_edge(requested + CLEAR_GAP - 165);
    bist_scan(1'b0, result);
    cleared = u_tap.update_dr_cycle;
    active_at_clear = result[0];
    if (cleared - requested < 200 || cleared - requested > 400) begin
      fail($sformatf("stimulus: request cleared %0d cycles after it was set, outside 200 to 400", cleared - requested));
    end
    // The clear acts at the falling tck edge, up to 4 cycles after the
    // rising edge that update_dr_cycle records
    restart = cleared + 4 + RESTART_LIMIT;
    progress($sformatf("bist clear: clear in Update-DR at cycle %0d (request + %0d), MBIST captured 0x%05h, restart bound cycle %0d",
                       cleared, cleared - requested, result, restart));

    // Sub-dataset N+1 at full rate from 100 cycles after the restart
    step = "sub-dataset N+1";
    next_first = restart + 100;
    next_last = queue_subdataset(NEXT_TID, next_first);
    progress($sformatf("bist clear: 64 rows of N+1 = 0x%02h from cycle %0d to %0d", NEXT_TID, next_first, next_last));
    wait_edge(next_last + 2);
    if (last_lane_byte != next_last) fail($sformatf("stimulus: last lane byte in cycle %0d, planned %0d", last_lane_byte, next_last));
    // Raise axis_tready at the variant's point
    if (ready_point == READY_IN_C2) begin
      status = 16'h0000;
      while (status[2:0] != HALF_IN_C2 && status[6:4] != HALF_IN_C2) begin
        read_register(REG_STATUS, "STATUS", status);
        if (cycle - next_last > PACKET_LIMIT / 2) begin
          fail($sformatf("status: no half of N+1 in C2 within %0d cycles of its last byte, STATUS 0x%04h", PACKET_LIMIT / 2, status));
          break;
        end
      end
      ready_status = status;
      raise_ready();
      ready_cycle = cycle + 1;
      progress($sformatf("bist clear: STATUS 0x%04h as axis_tready rose, %0d cycles after the last byte of N+1",
                         status, ready_cycle - next_last));
    end else if (ready_point == READY_LATE) begin
      wait_edge(next_last + READY_LATE_DELAY);
      read_register(REG_STATUS, "STATUS", status);
      progress($sformatf("bist clear: STATUS 0x%04h with axis_tready still low, %0d cycles after the last byte of N+1",
                         status, cycle - next_last));
      ready_status = status;
      raise_ready();
      ready_cycle = cycle + 1;
    end

    // Read STATUS a quarter into the packet of N+1, whose half must still
    // be streaming, so that a half freed by the closing beat of N is seen
    step = "stream";
    timer = cycle;
    while (taken.size() < stall_beat + 2 + BEATS / 4 && cycle - timer <= PACKET_LIMIT) @(posedge clk);
    read_register(REG_STATUS, "STATUS", status);
    mid_status = status;
    if (taken.size() < stall_beat + 2 + BEATS / 4) begin
      fail($sformatf("stream: %0d beats in all, never a quarter into the packet of N+1", taken.size()));
    end else if (!((status[2:0] == HALF_STREAMING && status[6:4] == HALF_FREE) || (status[6:4] == HALF_STREAMING && status[2:0] == HALF_FREE))) begin
      fail($sformatf("status: STATUS 0x%04h during the packet of N+1, expected one half streaming and the other free", status));
    end

    // Beats 0 to k, the closing beat, then the packet of N+1
    total = stall_beat + 2 + BEATS;
    wait_beats(total, ready_cycle, "of N, its closing beat and N+1");
    wait_exchange();
    read_counters(found);
    delta = increments(found, base);
    check_increments(delta, counts(0, 0, 0, 2), "N and N+1");
    read_register(REG_STATUS, "STATUS", status);
    if (status !== 16'h0000) fail($sformatf("ring: STATUS reads 0x%04h after the packet of N+1, expected both halves free", status));

    // Beats of N up to k
    wrong_beats = 0;
    first_wrong = -1;
    for (int index = 0; index <= stall_beat && index < taken.size(); index++) begin
      beat = taken[index];
      word = out_beat(CASE_CLEAN, index);
      mask = word[79:72];
      wrong = beat.user !== word[71:64] || beat.tid !== TID[7:0] || beat.last !== 1'b0;
      for (int position = 0; position < 8; position++) begin
        if (mask[position] && beat.data[position * 8 +: 8] !== word[position * 8 +: 8]) wrong = 1;
      end
      if (wrong) begin
        wrong_beats++;
        if (first_wrong < 0) first_wrong = index;
      end
    end
    if (taken.size() <= stall_beat) fail($sformatf("stream: %0d beats of N, beat %0d never taken", taken.size(), stall_beat));
    if (wrong_beats != 0) fail($sformatf("stream: %0d of beats 0 to %0d of N wrong, the first at beat %0d", wrong_beats, stall_beat, first_wrong));

    // Closing beat
    if (taken.size() > stall_beat + 1) begin
      beat = taken[stall_beat + 1];
      if (beat.data !== 64'h0 || beat.user !== 8'hFF || beat.last !== 1'b1 || beat.tid !== TID[7:0]) begin
        fail($sformatf("stream: beat %0d is not the closing beat of N: axis_tdata 0x%016h, axis_tuser 0x%02h, axis_tlast %0b, axis_tid 0x%02h",
                       stall_beat + 1, beat.data, beat.user, beat.last, beat.tid));
      end
    end else begin
      fail($sformatf("stream: no closing beat after beat %0d of N", stall_beat));
    end

    // Packet of N+1 from its first beat
    next_beats = taken.size() - stall_beat - 2;
    if (next_beats < 0) next_beats = 0;
    wrong_beats = 0;
    first_wrong = -1;
    for (int index = 0; index < next_beats && index < BEATS; index++) begin
      beat = taken[stall_beat + 2 + index];
      word = out_beat(CASE_CLEAN, index);
      mask = word[79:72];
      wrong = beat.user !== word[71:64] || beat.tid !== NEXT_TID[7:0] || beat.last !== (index == BEATS - 1);
      for (int position = 0; position < 8; position++) begin
        if (mask[position] && beat.data[position * 8 +: 8] !== word[position * 8 +: 8]) wrong = 1;
      end
      if (wrong) begin
        wrong_beats++;
        if (first_wrong < 0) first_wrong = index;
      end
    end
    if (next_beats < BEATS) begin
      fail($sformatf("stream: %0d of %0d beats of N+1 after the closing beat, in %0d cycles from axis_tready rising",
                     next_beats, BEATS, PACKET_LIMIT));
    end else if (next_beats > BEATS) begin
      fail($sformatf("stream: %0d beats after the packet of N+1", next_beats - BEATS));
    end
    if (wrong_beats != 0) fail($sformatf("stream: %0d beats of N+1 wrong, the first at beat %0d", wrong_beats, first_wrong));
    if (hold_breaks != 0) fail($sformatf("stream: %0d presented beats not held", hold_breaks));

    if (ready_point == READY_AFTER_REQUEST) ready_text = $sformatf("request +%0d", ready_cycle - requested);
    else ready_text = $sformatf("N+1 last byte +%0d", ready_cycle - next_last);
    if (taken.size() > stall_beat + 1) closing_text = "seen";
    else closing_text = "missing";
    text = $sformatf("k=%0d, clear at request +%0d, BIST-active %0b at the clear, axis_tready rose at %s with STATUS 0x%04h, N beats %0d and closing beat %s, N+1 beats %0d of %0d, STATUS 0x%04h in its packet, SUBDATASETS_OUT +%0d, final STATUS 0x%04h",
                     stall_beat, cleared - requested, active_at_clear, ready_text, ready_status,
                     (taken.size() > stall_beat) ? stall_beat + 1 : taken.size(), closing_text, next_beats, BEATS,
                     mid_status, delta[SUBDATASETS_OUT], status);
    figure(text);
    progress("bist clear: restart time not visible at the ports, N+1 sent 100 cycles after the 72-cycle bound");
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
        $display("race figures: none, watchdog at step '%s' after %0d cycles", step, RUN_LIMIT);
        abandon($sformatf("watchdog: part %s did not finish", part_name));
      end
    join_none
    progress($sformatf("part %s, C2_LANES %0d, clk period %0.3f ns", part_name, C2_LANES, clk_period));

    load_case(CASE_CLEAN);
    power_up();
    case (part_name)
      "service_h6": run_release(6);
      "service_h7": run_release(7);
      "service_waiting": run_release(8);
      "service_h6_half1": run_release_half1();
      "bist_ready_late": run_bist_clear(1500, READY_LATE);
      "bist_ready_late_end": run_bist_clear(3190, READY_LATE);
      "bist_ready_before_clear": run_bist_clear(700, READY_AFTER_REQUEST);
      "bist_ready_in_c2": run_bist_clear(2600, READY_IN_C2);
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
