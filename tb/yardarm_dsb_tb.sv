// Yardarm-DSB top-level testbench
`timescale 1ns/1ps
module yardarm_dsb_tb;
  import dsb_tb_pkg::*;

  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real DEFAULT_PERIOD = 8.695;

  // Clocks
  real    clk_period = DEFAULT_PERIOD;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   tck = 1'b0;
  bit     shift_clocks = 0;
  longint cycle = 0;

  // Resets and scan pins
  logic        rst_n;
  logic        ring_rst_n;
  logic        trst_n;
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
  wire         axis_tready;
  wire [7:0]   ring_in_data;
  wire         ring_in_frame;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire         tdo_en;
  wire [15:0]  scan_out;

  yardarm_dsb dut (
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

  dsb_stream_monitor u_stream (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tlast  (axis_tlast),
    .axis_tuser  (axis_tuser),
    .axis_tid    (axis_tid),
    .axis_tready (axis_tready)
  );

  dsb_lane_meter u_meter (
    .clk        (clk),
    .cycle      (cycle),
    .lane_valid (lane_valid)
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

  // Core clock, or the shift clock in phase with ring_clk
  always begin
    if (shift_clocks) begin
      @(shift_clocks);
    end else begin
      #(clk_period / 2.0);
      if (!shift_clocks) clk = ~clk;
    end
  end

  // A run moves ring_clk against tck by setting ring_stretch, which lengthens
  // the next half period once
  real     ring_period = RING_PERIOD;
  real     ring_stretch = 0.0;
  realtime ring_rise_time = 0.0;

  initial begin
    real stretch;
    #3.1;
    forever begin
      stretch = ring_stretch;
      ring_stretch = 0.0;
      #(ring_period / 2.0 + stretch);
      ring_clk = ~ring_clk;
      if (ring_clk) ring_rise_time = $realtime;
      if (shift_clocks) clk = ring_clk;
    end
  end

  // TAP clock. The BIST reset sweep stops it low for a while to set its
  // phase against clk, which the TAP allows.
  bit tck_held = 0;
  real tck_period = TCK_PERIOD;

  initial begin
    #11.3;
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
      if (!tck) wait (!tck_held);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Leaving test mode resets the ring node
  always @(u_tap.test_mode_left) u_ring.node_reset();

  // Register values the ring node should hold
  logic [15:0] control_value = CONTROL_RESET;
  logic [15:0] idle_limit_value = IDLE_LIMIT_RESET;
  logic [15:0] scratch_value = 16'h0000;

  int     lane_skew [LANES];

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

  task automatic wait_lanes(input int limit, input string label);
    int waited;
    waited = 0;
    while (u_lanes.busy()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) abandon($sformatf("%s: lanes still busy after %0d cycles", label, limit));
    end
  endtask

  task automatic wait_packets(input int count, input int limit, input string label);
    int waited;
    waited = 0;
    while (u_stream.finished.size() < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        abandon($sformatf("%s: %0d of %0d packets after %0d cycles (beat %0d of the next)",
                          label, u_stream.finished.size(), count, limit, u_stream.beat));
      end
    end
  endtask

  task automatic wait_beat(input int target, input int limit, input string label);
    int waited;
    waited = 0;
    while (u_stream.beat < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) abandon($sformatf("%s: stream at beat %0d after %0d cycles", label, u_stream.beat, limit));
    end
  endtask

  //--------------------------------------------------------------------------
  // Register ring

  task automatic ring_read(input logic [5:0] address, output logic [15:0] value);
    bit error;
    u_ring.read(address, value, error);
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [15:0] value);
    bit error;
    u_ring.write(address, value, error);
    case (address)
      REG_CONTROL: control_value = value & 16'h0001;
      REG_IDLE_LIMIT: idle_limit_value = value;
      REG_SCRATCH: scratch_value = value;
      default: ;
    endcase
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [15:0] value, input string label);
    logic [15:0] found;
    ring_read(address, found);
    if (found !== value) begin
      miss($sformatf("%s: register 0x%02h expected 0x%04h, got 0x%04h", label, address, value, found));
    end
  endtask

  task automatic expect_ring_state(input string label);
    expect_register(REG_ID, ID_VALUE, label);
    expect_register(REG_CONTROL, control_value, label);
    expect_register(REG_IDLE_LIMIT, idle_limit_value, label);
    expect_register(REG_SCRATCH, scratch_value, label);
  endtask

  function automatic void ring_values_reset();
    control_value = CONTROL_RESET;
    idle_limit_value = IDLE_LIMIT_RESET;
    scratch_value = 16'h0000;
  endfunction

  task automatic read_counters(output counter_set_t values);
    for (int index = 0; index < COUNTERS; index++) ring_read(REG_COUNTERS + index, values[index]);
  endtask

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

  function automatic void compare_counters(string label, counter_set_t found, counter_set_t wanted,
                                           int first = 0, int last = COUNTERS - 1);
    for (int index = first; index <= last; index++) begin
      if (found[index] !== wanted[index]) begin
        miss($sformatf("%s: %s expected %0d, got %0d", label, COUNTER_NAMES[index], wanted[index], found[index]));
      end
    end
  endfunction

  task automatic expect_counters(input string label, input counter_set_t wanted);
    counter_set_t found;
    wait_ring(20);
    read_counters(found);
    compare_counters(label, found, wanted);
    progress($sformatf("%s: counters checked", label));
  endtask

  task automatic expect_counter_range(input string label, input counter_set_t wanted, input int first, input int last);
    counter_set_t found;
    read_counters(found);
    compare_counters(label, found, wanted, first, last);
  endtask

  // Poll STATUS until a half has left filling and finishing C1
  task automatic wait_half_closed(input int half, input int limit, input string label);
    logic [15:0] status;
    int state;
    longint start;
    start = cycle;
    forever begin
      ring_read(REG_STATUS, status);
      state = (half == 0) ? status[2:0] : status[6:4];
      if (state > HALF_STREAMING) miss($sformatf("%s: STATUS 0x%04h holds an undefined half state", label, status));
      if (state == HALF_IN_C2 || state == HALF_STREAMING) break;
      if (cycle - start > limit) abandon($sformatf("%s: half %0d still in state %0d", label, half, state));
    end
  endtask

  task automatic expect_half_state(input int half, input int state, input string label);
    logic [15:0] status;
    int found;
    wait_ring(20);
    ring_read(REG_STATUS, status);
    found = (half == 0) ? status[2:0] : status[6:4];
    if (found != state) miss($sformatf("%s: half %0d in state %0d, expected %0d", label, half, found, state));
  endtask

  //--------------------------------------------------------------------------
  // Sub-datasets

  function automatic row_kinds_t case_kinds(int case_index);
    row_kinds_t kinds;
    for (int row = 0; row < ROWS; row++) kinds[row] = row_plan(case_index, row);
    return kinds;
  endfunction

  function automatic row_kinds_t row_range(int first, int count);
    row_kinds_t kinds;
    for (int row = 0; row < ROWS; row++) kinds[row] = (row >= first && row < first + count) ? ROW_GOOD : ROW_SKIP;
    return kinds;
  endfunction

  function automatic bit [63:0] landed_rows(row_kinds_t kinds);
    bit [63:0] landed;
    for (int row = 0; row < ROWS; row++) landed[row] = kinds[row] != ROW_SKIP && kinds[row] != ROW_BAD_HEADER;
    return landed;
  endfunction

  // Send a sub-dataset with row r on lane (r + rotation) mod 16, four slots a lane
  function automatic longint plan_rows(int case_index, int tid, longint base, int rotation, row_kinds_t kinds);
    longint last;
    longint pair_end;
    pair_t pair;
    int row;
    last = 0;
    for (int slot = 0; slot < ROWS / LANES; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        row = slot * LANES + (lane - rotation + LANES) % LANES;
        if (kinds[row] != ROW_SKIP) begin
          pair = make_pair(case_index, row, tid);
          pair.bad_crc = kinds[row] == ROW_BAD_HEADER;
          pair.corrected = kinds[row] == ROW_CORRECTED;
          if (kinds[row] == ROW_FOREIGN) pair.data_case = CASE_CLEAN;
          pair.start = base + lane_skew[lane] + slot * PAIR_CYCLES;
          pair_end = u_lanes.add_pair(lane, pair);
          if (pair_end > last) last = pair_end;
        end
      end
    end
    return last;
  endfunction

  function automatic void expect_case(int case_index, int tid, bit may_close = 0);
    packet_t packet;
    packet.tid = tid;
    packet.kind = PACKET_CASE;
    packet.case_index = case_index;
    packet.landed = '1;
    packet.may_close = may_close;
    u_stream.expect_packet(packet);
  endfunction

  function automatic void expect_rows(int tid, bit [63:0] landed, bit may_close = 0);
    packet_t packet;
    packet.tid = tid;
    packet.kind = PACKET_ROWS;
    packet.case_index = CASE_CLEAN;
    packet.landed = landed;
    packet.may_close = may_close;
    u_stream.expect_packet(packet);
  endfunction

  // Counter increments of a clean sub-dataset with some rows landed
  function automatic counter_set_t rows_counts(bit [63:0] landed);
    int erasures;
    erasures = ROWS - count_ones(landed);
    if (erasures <= MAX_ERASURES) return counts(0, 0, 0, erasures, 0, 0, erasures * ROW_BYTES, 0, 1);
    return counts(0, 0, 0, erasures, 0, 0, 0, ROW_BYTES, 1);
  endfunction

  function automatic counter_set_t add_counts(counter_set_t left, counter_set_t right);
    counter_set_t total;
    for (int index = 0; index < COUNTERS; index++) total[index] = left[index] + right[index];
    return total;
  endfunction

  function automatic void set_skew(int spread);
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = (spread == 0) ? 0 : random_below(spread + 1);
  endfunction

  //--------------------------------------------------------------------------
  // TAP

  task automatic tap_ring(input bit write, input logic [5:0] address, input logic [15:0] data,
                          input logic [15:0] read_value, input string label);
    logic [23:0] result;
    logic [23:0] wanted;
    bit error;
    error = frame_error({write, 1'b0, address});
    u_tap.ring_access(write, address, data, result);
    wanted = {1'b1, error, address, (write || error) ? 16'h0000 : read_value};
    if (result !== wanted) begin
      miss($sformatf("%s: TAP ring %s of 0x%02h returned 0x%06h, expected 0x%06h",
                     label, write ? "write" : "read", address, result, wanted));
    end
    if (write && !error && address == REG_CONTROL) control_value = data & 16'h0001;
    if (write && !error && address == REG_IDLE_LIMIT) idle_limit_value = data;
    if (write && !error && address == REG_SCRATCH) scratch_value = data;
  endtask

  // Check the length of the selected data register with a pattern that ends in a benign value
  task automatic expect_dr_length(input int length, input string label);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {32'h0, random_word() & 32'h0000_FFFF};
    u_tap.scan_dr(length + 16, pattern, captured);
    for (int index = 0; index < 16; index++) begin
      if (captured[length + index] !== pattern[index]) begin
        miss($sformatf("%s: data register is not %0d bits long (bit %0d)", label, length, index));
        break;
      end
    end
  endtask

  // Release trst_n at a phase after a rising edge with tms high, and obey the first edge
  task automatic tap_restart(input real phase, input logic [3:0] code, input string label);
    u_tap.tms_high();
    trst_n = 1'b0;
    #(tap_reset_min());
    @(posedge tck);
    #(phase);
    trst_n = 1'b1;
    #0.5;
    u_tap.first_edge_idle();
    u_tap.load_ir(code);
  endtask

  // Request or clear memory BIST and return the register as captured
  task automatic bist_scan(input bit request, output logic [17:0] result, input bit stay = 0);
    logic [63:0] captured;
    u_tap.scan_dr(18, {63'h0, request}, captured, stay);
    result = captured[17:0];
  endtask

  // Run BIST from an idle MBIST instruction and poll it as fast as a scan allows
  task automatic bist_run(output longint cycles, output logic [17:0] result, input string label);
    longint requested;
    bist_scan(1'b1, result, 1);
    requested = u_tap.update_dr_cycle;
    forever begin
      bist_scan(1'b1, result, 1);
      if (result[1] === 1'b1) break;
      if (cycle - requested > 9000) abandon($sformatf("%s: BIST not done after %0d cycles", label, cycle - requested));
    end
    cycles = u_tap.capture_dr_cycle - requested;
    u_tap.idle(1);
    if (result[0] !== 1'b1) miss($sformatf("%s: BIST-active reads 0 while the request is set", label));
    if (result[17:2] !== 16'hFFFF) miss($sformatf("%s: BIST pass bits 0x%04h", label, result[17:2]));
    progress($sformatf("%s: BIST done after %0d cycles, pass bits 0x%04h", label, cycles, result[17:2]));
  endtask

  //--------------------------------------------------------------------------
  // Resets

  // Minimum pulses. rst_n and ring_rst_n must last 4 cycles of both clk and
  // ring_clk, and trst_n 4 ring_clk cycles, whatever tck does.
  function automatic real core_reset_min();
    return (clk_period > RING_PERIOD) ? 4.0 * clk_period : 4.0 * RING_PERIOD;
  endfunction

  function automatic real ring_reset_min();
    return (clk_period > RING_PERIOD) ? 4.0 * clk_period : 4.0 * RING_PERIOD;
  endfunction

  function automatic real tap_reset_min();
    return 4.0 * RING_PERIOD;
  endfunction

  // Assert every reset at once and release each after its own length
  task automatic power_up(input bit shortest);
    real core_length;
    real ring_length;
    real tap_length;
    core_length = shortest ? core_reset_min() : 200.0;
    ring_length = shortest ? ring_reset_min() : 200.0;
    tap_length = shortest ? tap_reset_min() : 200.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(core_length);
        u_stream.checking = 1;
        rst_n = 1'b1;
      end
      begin
        #(ring_length);
        u_ring.checking = 1;
        ring_rst_n = 1'b1;
      end
      begin
        #(tap_length);
        trst_n = 1'b1;
      end
    join
    u_tap.after_reset();
    wait_ring(4);
    wait_clk(4);
    ring_values_reset();
    if (shortest) progress("resets released after their minimum lengths");
    else progress("resets released");
  endtask

  task automatic pulse_core_reset(input real length);
    rst_n = 1'b0;
    u_stream.discard();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
    ring_values_reset();
  endtask

  task automatic pulse_tap_reset(input real length);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Workload: sub-datasets at the worst correctable load back to back at full track rate

  // Send two of the ten flagged rows of worst_load as decoded and swap one
  // passing row for the clean case's row. That row is a C1 codeword, so C1
  // passes it, and it is wrong in nearly every column. Each column then holds
  // 8 erasures and 1 error (2e + f = 10) and still decodes to worst_load's output.
  function automatic row_kinds_t errata_kinds(output counter_set_t increments);
    row_kinds_t kinds;
    int restored;
    int foreign;
    kinds = case_kinds(CASE_WORST_LOAD);
    restored = 0;
    foreign = -1;
    for (int row = 0; row < ROWS; row++) begin
      if (restored < 2 && row_errors(CASE_WORST_LOAD, row, CASE_WORST_LOAD) == ROW_BYTES) begin
        kinds[row] = ROW_CORRECTED;
        restored++;
      end
    end
    for (int row = ROWS - 1; row >= 0 && foreign < 0; row--) begin
      if (row_errors(CASE_WORST_LOAD, row, CASE_WORST_LOAD) < ROW_BYTES) foreign = row;
    end
    kinds[foreign] = ROW_FOREIGN;
    for (int index = 0; index < COUNTERS; index++) increments[index] = case_count(CASE_WORST_LOAD, index);
    increments[C1_CORRECTED_BYTES] -= row_errors(CASE_WORST_LOAD, foreign, CASE_WORST_LOAD);
    increments[C1_FAILED_ROWS] -= 2;
    increments[C2_CORRECTED_BYTES] += row_errors(CASE_WORST_LOAD, foreign, CASE_CLEAN) - 2 * ROW_BYTES;
    progress($sformatf("workload: errata load sends %0d flagged rows decoded and row %0d from the clean case (%0d errors)",
                       restored, foreign, row_errors(CASE_WORST_LOAD, foreign, CASE_CLEAN)));
    return kinds;
  endfunction

  task automatic run_workload();
    localparam int COUNT = 4;
    localparam int WINDOW = 2;
    longint last [COUNT];
    longint base;
    longint drain;
    longint worst;
    realtime c2_seen;
    longint c2_seen_edge;
    int fewest;
    real slowest;
    logic [15:0] status;
    row_kinds_t errata;
    counter_set_t errata_counts;
    counter_set_t wanted;

    power_up(0);
    load_case(CASE_WORST_LOAD);
    load_case(CASE_CLEAN);
    errata = errata_kinds(errata_counts);

    // Skew the lanes by 0 to 64 cycles at every pair start
    lane_skew = '{0, 64, 17, 48, 3, 61, 32, 9, 40, 56, 25, 12, 64, 0, 36, 51};

    // Plan every sub-dataset, each lane at one byte in 8 cycles throughout
    @(posedge clk);
    base = cycle + 20;
    wanted = counts(0, 0, 0, 0, 0, 0, 0, 0, 0);
    for (int index = 0; index < COUNT; index++) begin
      if (index % 2 == 0) begin
        last[index] = plan_rows(CASE_WORST_LOAD, 8'h10 + index, base + index * (ROWS / LANES) * PAIR_CYCLES,
                                (5 * index) % LANES, case_kinds(CASE_WORST_LOAD));
        for (int counter = 0; counter < COUNTERS; counter++) wanted[counter] += case_count(CASE_WORST_LOAD, counter);
      end else begin
        last[index] = plan_rows(CASE_WORST_LOAD, 8'h10 + index, base + index * (ROWS / LANES) * PAIR_CYCLES,
                                (5 * index) % LANES, errata);
        wanted = add_counts(wanted, errata_counts);
      end
      expect_case(CASE_WORST_LOAD, 8'h10 + index);
    end
    progress($sformatf("workload: %0d sub-datasets planned, last lane byte at cycle %0d", COUNT, last[COUNT - 1]));

    // Follow the sub-datasets as they land, and find the start of C2 on the measured one
    for (int index = 0; index < COUNT; index++) begin
      wait_edge(last[index]);
      progress($sformatf("workload: sub-dataset 0x%02h landed at cycle %0d", 8'h10 + index, last[index]));
      if (index == WINDOW) begin
        do begin
          ring_read(REG_STATUS, status);
          if (cycle - last[index] > 15360) abandon("workload: measured half never reached C2");
        end while (status[2:0] != HALF_IN_C2 && status[2:0] != HALF_STREAMING);
        c2_seen = $realtime;
        c2_seen_edge = cycle;
        progress($sformatf("workload: STATUS 0x%04h shows half 0 in C2 by cycle %0d", status, cycle));
      end
    end
    wait_packets(COUNT, 20000, "workload");

    // Measure the drain of every half
    worst = 0;
    for (int index = 0; index < COUNT; index++) begin
      drain = u_stream.finished[index].last_edge - last[index];
      progress($sformatf("workload: sub-dataset 0x%02h drained in %0d cycles, first beat after %0d",
                         8'h10 + index, drain, u_stream.finished[index].first_edge - last[index]));
      if (drain > worst) worst = drain;
    end
    if (worst > 15360) miss($sformatf("workload: drain of %0d cycles exceeds 15360", worst));
    $display("FIGURE drain_cycles %0d", worst);

    // Report the C2 and stream phases of one sub-dataset, both under full-rate ingest
    $display("FIGURE c2_window_start_ns %0.1f", c2_seen);
    $display("FIGURE c2_window_end_ns %0.1f", u_stream.finished[WINDOW].first_time);
    $display("FIGURE stream_window_start_ns %0.1f", u_stream.finished[WINDOW].first_time);
    $display("FIGURE stream_window_end_ns %0.1f", u_stream.finished[WINDOW].last_time);

    // Check full-rate ingest on every lane through both windows
    u_meter.check_window("c2", c2_seen_edge, u_stream.finished[WINDOW].first_edge, fewest, slowest);
    $display("FIGURE c2_window_ingest_bytes_per_lane_min %0d", fewest);
    $display("FIGURE c2_window_lane_cycles_per_byte %0.3f", slowest);
    u_meter.check_window("stream", u_stream.finished[WINDOW].first_edge, u_stream.finished[WINDOW].last_edge,
                         fewest, slowest);
    $display("FIGURE stream_window_ingest_bytes_per_lane_min %0d", fewest);
    $display("FIGURE stream_window_lane_cycles_per_byte %0.3f", slowest);

    // Check every counter, so that no row was dropped
    expect_counters("workload", wanted);
  endtask

  //--------------------------------------------------------------------------
  // Decode: every reference case once but clean and worst_load, which the
  // headers and workload runs check in full, back to back

  // Compare the increments of some counters since base with the case's, and move base on
  task automatic check_case_counters(input int case_index, input int first, input int last,
                                     inout counter_set_t base);
    counter_set_t found;
    counter_set_t increments;
    counter_set_t wanted;
    wait_ring(20);
    read_counters(found);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      increments[counter] = found[counter] - base[counter];
      wanted[counter] = case_count(case_index, counter);
    end
    compare_counters($sformatf("decode %s increment", CASE_NAMES[case_index]), increments, wanted, first, last);
    base = found;
  endtask

  task automatic run_decode();
    counter_set_t ingest_base;
    counter_set_t stream_base;
    longint last [$];
    longint start;
    int decoded [$];
    int case_index;
    bit early;

    power_up(0);

    // Put a case with a bad header among its first 16 rows first, because it
    // counts that header at once, before the case ahead of it has been checked.
    // No other counter of a case moves before its first rows land.
    for (int index = 0; index < CASES; index++) begin
      if (index == CASE_CLEAN || index == CASE_WORST_LOAD) continue;
      load_case(index);
      early = 0;
      for (int row = 0; row < LANES; row++) early |= row_plan(index, row) == ROW_BAD_HEADER;
      if (early) decoded.push_front(index);
      else decoded.push_back(index);
    end

    // Close halves with missing rows soon after their last byte
    ring_write(REG_IDLE_LIMIT, 16'd4);
    wait_ring(20);
    read_counters(ingest_base);
    stream_base = ingest_base;

    // Send the cases back to back at full track rate
    set_skew(64);
    start = cycle + 20;
    foreach (decoded[order]) begin
      case_index = decoded[order];
      last.push_back(plan_rows(case_index, 8'h30 + case_index, start, (3 * order) % LANES, case_kinds(case_index)));
      expect_case(case_index, 8'h30 + case_index);
      start += (ROWS / LANES) * PAIR_CYCLES;
    end

    // Check the ingest and C1 counters of each case once C1 has finished its
    // half, then the C2 and stream counters once its packet has left
    foreach (decoded[order]) begin
      case_index = decoded[order];
      wait_edge(last[order]);
      progress($sformatf("decode: case %s landed as sub-dataset 0x%02h in half %0d", CASE_NAMES[case_index],
                         8'h30 + case_index, order % 2));
      wait_half_closed(order % 2, 6000, "decode");
      check_case_counters(case_index, HEADER_ERRORS, C1_FAILED_ROWS, ingest_base);
      wait_packets(order + 1, 20000, "decode");
      check_case_counters(case_index, C2_CORRECTED_BYTES, SUBDATASETS_OUT, stream_base);
    end
  endtask

  //--------------------------------------------------------------------------
  // Backpressure: a stopped stream, a dropped sub-dataset, random tready

  task automatic run_backpressure();
    longint last;
    bit [63:0] first_rows;
    counter_set_t found;
    counter_set_t wanted;

    power_up(0);
    load_case(CASE_CLEAN);
    ring_write(REG_IDLE_LIMIT, 16'd4);
    wait_ring(20);
    first_rows = landed_rows(row_range(0, 16));

    // Fill both halves with axis_tready low
    u_stream.set_ready(READY_LOW, 0);
    set_skew(64);
    last = plan_rows(CASE_CLEAN, 8'h40, cycle + 20, 0, case_kinds(CASE_CLEAN));
    expect_case(CASE_CLEAN, 8'h40);
    set_skew(0);
    last = plan_rows(CASE_CLEAN, 8'h41, last + BYTE_GAP, 0, row_range(0, 16));
    expect_rows(8'h41, first_rows);
    wait_edge(last + 200);
    progress("backpressure: both halves full, stream stopped");

    // Send a third that finds no free half
    last = plan_rows(CASE_CLEAN, 8'h42, cycle + 20, 0, row_range(0, 16));
    wait_edge(last + 200);
    wait_ring(20);
    read_counters(found);
    wanted = counts(0, 0, 16, 48, 0, 0, found[C2_CORRECTED_BYTES], found[C2_FAILED_COLUMNS], 0);
    compare_counters("backpressure no free half", found, wanted);
    if (u_stream.beats_total != 0) miss($sformatf("backpressure: %0d beats left with axis_tready low", u_stream.beats_total));
    progress("backpressure: sub-dataset 0x42 dropped");

    // Release the stream in bursts
    u_stream.set_ready(READY_BURSTS, 50);
    wait_packets(1, 60000, "backpressure");

    // Keep dropping the last dropped number while a half is free
    u_stream.set_ready(READY_RANDOM, 60);
    last = plan_rows(CASE_CLEAN, 8'h42, cycle + 20, 0, row_range(16, 16));
    wait_edge(last + 200);

    // Open the free half with the next number
    last = plan_rows(CASE_CLEAN, 8'h43, cycle + 20, 3, row_range(0, 16));
    expect_rows(8'h43, first_rows);
    wait_packets(3, 60000, "backpressure");
    expect_counters("backpressure", counts(0, 0, 32, 96, 0, 0, 0, 2 * ROW_BYTES, 3));
  endtask

  //--------------------------------------------------------------------------
  // Headers: bad and repeated headers, cut pairs, a dead lane, the close rules

  task automatic run_headers();
    longint base;
    longint last;
    longint pair_end;
    longint first_header;
    pair_t pair;
    int row;
    bit [63:0] landed;
    bit [63:0] late_landed;

    power_up(0);
    load_case(CASE_CLEAN);
    ring_write(REG_IDLE_LIMIT, 16'd4);
    wait_ring(20);

    // Send a sub-dataset with bad, repeated and cut pairs, lane 9 dead
    set_skew(40);
    lane_skew[8] = lane_skew[7];
    base = cycle + 40;
    last = 0;
    landed = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 9) begin
        for (int slot = 0; slot < ROWS / LANES; slot++) landed[slot * LANES + lane] = 0;
        continue;
      end

      // Cut a pair short with a new lane_start, and send stray bytes with no start
      if (lane == 10) begin
        pair = make_pair(CASE_CLEAN, 10, 8'h21);
        pair.length = 200;
        pair.start = base + lane_skew[lane];
        void'(u_lanes.add_pair(lane, pair));
      end
      if (lane == 12) begin
        pair = make_pair(CASE_CLEAN, 12, 8'h21);
        pair.no_start = 1;
        pair.length = 30;
        pair.start = base + lane_skew[lane];
        void'(u_lanes.add_pair(lane, pair));
      end

      for (int slot = 0; slot < ROWS / LANES; slot++) begin
        row = slot * LANES + lane;
        pair = make_pair(CASE_CLEAN, row, 8'h21);
        pair.start = base + lane_skew[lane] + slot * PAIR_CYCLES;
        if (slot == 0 && lane == 3) pair.bad_crc = 1;
        if (slot == 0 && lane == 4) pair.header2 = 8'h40;
        if (slot == 0 && lane == 11) pair.header1 = 8'h80 | 11;
        if (slot == 0 && lane == 8) begin
          pair = make_pair(CASE_CLEAN, 7, 8'h21);
          pair.start = base + lane_skew[lane];
        end
        if (slot == 3 && lane == 6) begin
          pair = make_pair(CASE_CLEAN, 5, 8'h21);
          pair.corrupt_bytes = 24;
        end
        if (pair.row != row || pair.bad_crc || pair.header2 != 0 || pair.header1 != row) landed[row] = 0;
        pair_end = u_lanes.add_pair(lane, pair);
        if (pair_end > last) last = pair_end;
      end
    end
    expect_rows(8'h21, landed);
    progress($sformatf("headers: sub-dataset 0x21 with %0d rows to land", count_ones(landed)));
    wait_edge(last + 200);
    wait_ring(20);
    expect_counter_range("headers 0x21", counts(3, 2, 0, 9, 0, 0, 0, 0, 0), HEADER_ERRORS, C1_FAILED_ROWS);

    // Drop pairs while CONTROL.ENABLE is 0
    ring_write(REG_CONTROL, 16'h0000);
    wait_ring(20);
    for (int lane = 0; lane < 4; lane++) void'(u_lanes.add_pair(lane, make_pair(CASE_CLEAN, lane, 8'h22)));
    wait_lanes(5000, "headers disabled");
    expect_half_state(1, HALF_FREE, "headers disabled");
    expect_counter_range("headers disabled", counts(3, 2, 4, 9, 0, 0, 0, 0, 0), HEADER_ERRORS, C1_FAILED_ROWS);
    ring_write(REG_CONTROL, 16'h0001);

    // Keep a half open with IDLE_LIMIT = 0
    ring_write(REG_IDLE_LIMIT, 16'h0000);
    wait_ring(20);
    set_skew(0);
    last = plan_rows(CASE_CLEAN, 8'h23, cycle + 20, 0, row_range(0, 8));
    wait_edge(last + 4500);
    expect_half_state(1, HALF_FILLING, "headers idle limit 0");
    progress("headers: half 1 still filling 4500 cycles after its last byte");

    // Close it 128 cycles after the next sub-dataset's first header
    first_header = cycle + 3900;
    pair = make_pair(CASE_CLEAN, 20, 8'h23);
    pair.start = first_header + 64 - BYTE_GAP * (PAIR_BYTES - 1);
    void'(u_lanes.add_pair(9, pair));
    pair = make_pair(CASE_CLEAN, 21, 8'h23);
    pair.start = first_header + 240 - BYTE_GAP * (PAIR_BYTES - 1);
    void'(u_lanes.add_pair(10, pair));
    pair = make_pair(CASE_CLEAN, 30, 8'h23);
    pair.length = HEADER_BYTES;
    pair.start = first_header + 300;
    void'(u_lanes.add_pair(11, pair));
    late_landed = landed_rows(row_range(0, 8));
    late_landed[20] = 1;
    expect_rows(8'h23, late_landed);

    // Close the next one on 64 rows alone
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = (lane == 8) ? 0 : 1 + random_below(60);
    last = plan_rows(CASE_CLEAN, 8'h24, first_header, 8, case_kinds(CASE_CLEAN));
    expect_case(CASE_CLEAN, 8'h24);
    wait_edge(last + 200);
    progress("headers: sub-dataset 0x24 landed with the idle rule off");

    // Keep the half open across a gap below the idle limit, close it with a longer one
    ring_write(REG_IDLE_LIMIT, 16'd8);
    wait_ring(20);
    pair_end = u_lanes.add_pair(0, make_pair(CASE_CLEAN, 0, 8'h25));
    pair = make_pair(CASE_CLEAN, 1, 8'h25);
    pair.start = pair_end + 105;
    pair_end = u_lanes.add_pair(1, pair);
    pair = make_pair(CASE_CLEAN, 2, 8'h25);
    pair.start = pair_end + 169;
    pair_end = u_lanes.add_pair(2, pair);
    late_landed = landed_rows(row_range(0, 2));
    expect_rows(8'h25, late_landed);
    wait_edge(pair_end + 200);

    wait_packets(4, 40000, "headers");
    expect_counters("headers", counts(3, 2, 6, 126, 0, 0, 9 * ROW_BYTES, 2 * ROW_BYTES, 4));

    // Send a row again within 20 cycles of the cut of its first pair
    run_abandoned_pair(8'h26, 40, 21, 5);
    expect_counters("headers abandoned pairs", counts(3 + 15 * 21, 2, 6, 126 + ROWS, 0, 0, 9 * ROW_BYTES, 3 * ROW_BYTES, 5));

    // Serve copies of one row in round-robin lane order
    header_service_order(8'h27);
  endtask

  //--------------------------------------------------------------------------
  // Ring: every register, hop counts, frame lengths, the error bit

  task automatic run_ring();
    logic [7:0] bytes [$];
    logic [7:0] received [$];
    logic [15:0] value;
    logic [15:0] tap_value;
    logic [15:0] ring_value;
    logic [5:0] address;
    logic [7:0] hops [8] = '{8'd1, 8'd2, 8'd3, 8'd7, 8'd64, 8'd128, 8'd254, 8'd255};
    logic [63:0] captured;

    power_up(0);

    // Check the reset values
    expect_ring_state("ring reset");
    expect_register(REG_STATUS, 16'h0000, "ring reset");
    for (int index = 0; index < COUNTERS; index++) expect_register(REG_COUNTERS + index, 16'h0000, "ring reset");

    // Write and read back SCRATCH
    for (int index = 0; index < 28; index++) begin
      if (index < 16) value = 16'h0001 << index;
      else if (index == 16) value = 16'hFFFF;
      else if (index == 17) value = 16'h0000;
      else if (index == 18) value = 16'hA5A5;
      else if (index == 19) value = 16'h5A5A;
      else value = random_word() & 16'hFFFF;
      ring_write(REG_SCRATCH, value);
      expect_register(REG_SCRATCH, value, "ring scratch");
    end

    // Keep bit 0 of CONTROL and all of IDLE_LIMIT
    ring_write(REG_CONTROL, 16'hFFFF);
    expect_register(REG_CONTROL, 16'h0001, "ring control");
    ring_write(REG_CONTROL, 16'hFFFE);
    expect_register(REG_CONTROL, 16'h0000, "ring control");
    ring_write(REG_CONTROL, 16'h0001);
    expect_register(REG_CONTROL, 16'h0001, "ring control");
    ring_write(REG_IDLE_LIMIT, 16'hFFFF);
    expect_register(REG_IDLE_LIMIT, 16'hFFFF, "ring idle limit");
    ring_write(REG_IDLE_LIMIT, 16'h0000);
    expect_register(REG_IDLE_LIMIT, 16'h0000, "ring idle limit");
    ring_write(REG_IDLE_LIMIT, 16'hA5C3);
    expect_register(REG_IDLE_LIMIT, 16'hA5C3, "ring idle limit");
    ring_write(REG_IDLE_LIMIT, IDLE_LIMIT_RESET);

    // Write read-only registers, which must not change
    ring_write(REG_ID, 16'h1234);
    ring_write(REG_STATUS, 16'h0077);
    for (int index = 0; index < COUNTERS; index++) ring_write(REG_COUNTERS + index, 16'hFFFF);
    expect_register(REG_ID, ID_VALUE, "ring read-only");
    expect_register(REG_STATUS, 16'h0000, "ring read-only");
    for (int index = 0; index < COUNTERS; index++) expect_register(REG_COUNTERS + index, 16'h0000, "ring read-only");

    // Read and write every unknown address
    for (int index = 0; index < 64; index++) begin
      address = index;
      if (register_known(address)) continue;
      expect_register(address, 16'h0000, "ring unknown address");
      if (index % 4 == 1) ring_write(address, random_word() & 16'hFFFF);
    end
    expect_ring_state("ring after unknown addresses");
    progress("ring: registers, read-only writes and unknown addresses checked");

    // Pass frames with other hop counts on unserved
    foreach (hops[index]) begin
      bytes = '{hops[index], {2'b10, REG_SCRATCH}, 8'hC3, 8'h3C, random_word() & 8'hFF};
      u_ring.exchange(bytes, received);
      bytes = '{hops[index], {2'b00, REG_ID}, random_word() & 8'hFF, random_word() & 8'hFF, random_word() & 8'hFF};
      u_ring.exchange(bytes, received);
    end
    expect_register(REG_SCRATCH, scratch_value, "ring hop counts");

    // Pass short frames on unserved
    for (int length = 1; length < 5; length++) begin
      bytes = '{8'h00, {2'b10, REG_SCRATCH}, 8'h99, 8'h66};
      while (bytes.size() > length) void'(bytes.pop_back());
      u_ring.exchange(bytes, received);
      bytes = '{8'h00, {2'b00, REG_SCRATCH}, 8'h00, 8'h00};
      while (bytes.size() > length) void'(bytes.pop_back());
      u_ring.exchange(bytes, received);
    end
    expect_register(REG_SCRATCH, scratch_value, "ring short frames");

    // Serve long frames and pass their extra bytes on
    for (int length = 6; length < 10; length += 3) begin
      value = random_word() & 16'hFFFF;
      bytes = '{8'h00, {2'b10, REG_SCRATCH}, value[15:8], value[7:0], 8'h00};
      while (bytes.size() < length) bytes.push_back(random_word() & 8'hFF);
      u_ring.exchange(bytes, received);
      scratch_value = value;
      bytes = '{8'h00, {2'b00, REG_SCRATCH}, 8'h00, 8'h00, 8'h00};
      while (bytes.size() < length) bytes.push_back(random_word() & 8'hFF);
      u_ring.exchange(bytes, received);
      if (received.size() == length && {received[2], received[3]} !== value) begin
        miss($sformatf("ring long frame read 0x%04h, expected 0x%04h", {received[2], received[3]}, value));
      end
    end

    // Serve two frames one idle cycle apart
    value = random_word() & 16'hFFFF;
    u_ring.back_to_back('{8'h00, {2'b10, REG_SCRATCH}, 8'h0F, 8'hF0, 8'h00},
                        '{8'h00, {2'b10, REG_SCRATCH}, value[15:8], value[7:0], 8'h00});
    scratch_value = value;
    expect_register(REG_SCRATCH, value, "ring back-to-back frames");
    progress("ring: hop counts, short, long and back-to-back frames checked");

    // Meet a TAP write to SCRATCH with a ring write at several offsets
    u_tap.load_ir(IR_RING);
    for (int step = 0; step < 12; step++) begin
      tap_value = random_word() & 16'hFFFF;
      ring_value = ~tap_value;
      @(posedge tck);
      fork
        u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, tap_value}, captured);
        begin
          #(1400.0 - 300.0 + step * 47.0);
          ring_write(REG_SCRATCH, ring_value);
        end
      join
      u_tap.idle(8);
      ring_read(REG_SCRATCH, value);
      if (value !== tap_value && value !== ring_value) begin
        miss($sformatf("ring and TAP writes left SCRATCH 0x%04h, not 0x%04h or 0x%04h", value, tap_value, ring_value));
      end
      scratch_value = value;
    end
    expect_ring_state("ring end");
  endtask

  //--------------------------------------------------------------------------
  // TAP: instructions, data registers, BIST, trst_n release phases

  task automatic run_tap();
    logic [63:0] pattern;
    logic [63:0] captured;
    logic [17:0] result;
    longint cycles;
    int length;
    real phases [12] = '{1.0, 5.0, 10.0, 15.0, 20.0, 24.0, 26.0, 30.0, 35.0, 40.0, 45.0, 49.0};

    power_up(0);

    // Capture 0 in BYPASS after reset
    pattern = {32'h0, random_word()};
    u_tap.scan_dr(33, pattern, captured);
    if (captured[0] !== 1'b0) miss("BYPASS after reset did not capture 0");
    for (int index = 1; index < 33; index++) begin
      if (captured[index] !== pattern[index - 1]) begin
        miss($sformatf("BYPASS after reset is not one bit long (bit %0d)", index));
        break;
      end
    end

    // Load every code and measure its data register
    ring_write(REG_SCRATCH, 16'h1357);
    for (int code = 0; code < 16; code++) begin
      u_tap.load_ir(code);
      length = (code == IR_MBIST) ? 18 : (code == IR_RING) ? 24 : 1;
      if (code == IR_MBIST) begin
        bist_scan(1'b0, result);
        if (result !== 18'h0) miss($sformatf("MBIST register reads 0x%05h before any run", result));
      end
      expect_dr_length(length, $sformatf("instruction 0b%04b", code[3:0]));
    end
    progress("tap: all sixteen instruction codes checked");

    // Leaving SCAN reset the ring node
    ring_values_reset();
    expect_ring_state("tap after SCAN");

    // Reach every register through RING
    u_tap.load_ir(IR_RING);
    tap_ring(0, REG_ID, 16'h0, ID_VALUE, "tap");
    tap_ring(0, REG_CONTROL, 16'h0, control_value, "tap");
    tap_ring(0, REG_IDLE_LIMIT, 16'h0, idle_limit_value, "tap");
    tap_ring(0, REG_STATUS, 16'h0, 16'h0000, "tap");
    tap_ring(0, REG_SCRATCH, 16'h0, scratch_value, "tap");
    for (int index = 0; index < COUNTERS; index++) tap_ring(0, REG_COUNTERS + index, 16'h0, 16'h0000, "tap");
    tap_ring(1, REG_SCRATCH, 16'hBEEF, 16'h0, "tap");
    expect_register(REG_SCRATCH, 16'hBEEF, "tap write seen on the ring");
    ring_write(REG_SCRATCH, 16'h4321);
    tap_ring(0, REG_SCRATCH, 16'h0, 16'h4321, "tap read of a ring write");
    tap_ring(0, 6'h3F, 16'h0, 16'h0, "tap unknown address");
    tap_ring(1, 6'h07, 16'h5555, 16'h0, "tap unknown address");
    tap_ring(1, REG_ID, 16'h1234, 16'h0, "tap read-only write");
    tap_ring(1, REG_COUNTERS + SUBDATASETS_OUT, 16'h1234, 16'h0, "tap read-only write");
    expect_register(REG_ID, ID_VALUE, "tap read-only write");
    expect_register(REG_COUNTERS + SUBDATASETS_OUT, 16'h0000, "tap read-only write");
    tap_ring(1, REG_CONTROL, 16'h0000, 16'h0, "tap");
    expect_register(REG_CONTROL, 16'h0000, "tap write of CONTROL");
    tap_ring(1, REG_CONTROL, 16'h0001, 16'h0, "tap");
    tap_ring(1, REG_IDLE_LIMIT, 16'h0020, 16'h0, "tap");
    expect_register(REG_IDLE_LIMIT, 16'h0020, "tap write of IDLE_LIMIT");
    tap_ring(1, REG_IDLE_LIMIT, IDLE_LIMIT_RESET, 16'h0, "tap");
    progress("tap: RING register checked");

    // Capture each RING result at the latency bound, in every phase of ring_clk
    tap_access_latency();
    tap_access_ratios();

    // Run BIST and time it
    u_tap.load_ir(IR_MBIST);
    bist_run(cycles, result, "tap");
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > 7999) miss($sformatf("BIST took %0d cycles, not under 8000", cycles));

    // Clear the request, which leaves done and the pass bits
    bist_scan(1'b0, result);
    u_tap.idle(4);
    bist_scan(1'b0, result);
    if (result !== {16'hFFFF, 2'b10}) miss($sformatf("MBIST register reads 0x%05h after the request cleared", result));

    // Clear the request by another instruction and by Test-Logic-Reset
    bist_scan(1'b1, result);
    u_tap.idle(2);
    u_tap.load_ir(IR_BYPASS);
    u_tap.load_ir(IR_MBIST);
    u_tap.idle(4);
    bist_scan(1'b0, result);
    if (result[0] !== 1'b0) miss("BIST-active still set after another instruction");
    bist_scan(1'b1, result);
    u_tap.idle(2);
    u_tap.reset_by_tms();
    u_tap.load_ir(IR_MBIST);
    u_tap.idle(4);
    bist_scan(1'b0, result);
    if (result[0] !== 1'b0) miss("BIST-active still set after Test-Logic-Reset");
    progress("tap: BIST request and its clearing checked");

    // Release trst_n in every phase of tck and load RING from the first edge
    foreach (phases[index]) begin
      tap_restart(phases[index], IR_RING, $sformatf("tap trst_n release %0.1f ns after a rising edge", phases[index]));
      expect_dr_length(24, $sformatf("tap RING after a release %0.1f ns after a rising edge", phases[index]));
    end
    progress("tap: trst_n released in twelve phases of tck");

    // Pause in an instruction load and in RING scans
    u_tap.load_ir(IR_RING, 2);
    u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, 16'h6C39}, captured, 0, 11);
    u_tap.idle(8);
    u_tap.scan_dr(24, {40'h0, 2'b00, REG_SCRATCH, 16'h0000}, captured, 0, 17);
    if (captured[23:0] !== {2'b10, REG_SCRATCH, 16'h0000}) miss($sformatf("tap paused write returned 0x%06h", captured[23:0]));
    u_tap.idle(8);
    u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured, 0, 5);
    if (captured[23:0] !== {2'b10, REG_SCRATCH, 16'h6C39}) miss($sformatf("tap paused read returned 0x%06h", captured[23:0]));
    u_tap.idle(8);
    scratch_value = 16'h6C39;
    expect_register(REG_SCRATCH, scratch_value, "tap paused write");
    progress("tap: Pause-IR and Pause-DR checked");

    // Pass Capture straight to Update in both columns
    u_tap.skip_ir();
    expect_dr_length(1, "tap after an empty instruction load");
    u_tap.skip_dr();
    expect_dr_length(1, "tap after an empty data register scan");

    // Reset with five edges of tms high
    u_tap.load_ir(IR_RING);
    u_tap.reset_by_tms();
    expect_dr_length(1, "tap after five edges with tms high");
    expect_ring_state("tap end");
  endtask

  //--------------------------------------------------------------------------
  // BIST requested while a packet is on its way out

  task automatic run_mbist_midstream();
    logic [17:0] result;
    longint requested;
    longint closed;
    longint last;

    power_up(0);
    load_case(CASE_CLEAN);
    ring_write(REG_IDLE_LIMIT, 16'd4);
    wait_ring(20);
    u_tap.load_ir(IR_MBIST);

    // Stream a clean sub-dataset
    set_skew(64);
    last = plan_rows(CASE_CLEAN, 8'h60, cycle + 20, 0, case_kinds(CASE_CLEAN));
    expect_case(CASE_CLEAN, 8'h60, 1);
    wait_edge(last);
    wait_beat(885, 15000, "mbist_midstream");

    // Request BIST near beat 900 while the host stalls the presented beat. The
    // TAP returns to Run-Test/Idle, because tms left high in Update-DR would walk
    // it into Test-Logic-Reset.
    u_stream.set_ready(READY_LOW, 0);
    u_stream.close_armed = 1;
    bist_scan(1'b1, result);
    requested = u_tap.update_dr_cycle;
    progress($sformatf("mbist_midstream: BIST requested at cycle %0d with the stream stalled", requested));

    // Let the host take beats again now and then
    wait_clk(40);
    u_stream.set_ready(READY_RANDOM, 70);
    requested = cycle;

    // Send pairs that BIST must drop
    set_skew(0);
    last = plan_rows(CASE_CLEAN, 8'h61, requested + 300, 0, row_range(0, 16));

    // Check the closing beat
    wait_packets(1, 3000, "mbist_midstream");
    closed = u_stream.finished[0].last_edge;
    if (!u_stream.finished[0].closed_early) miss("mbist_midstream: packet was not closed early");
    else if (closed - requested > 32) miss($sformatf("mbist_midstream: closing beat %0d cycles after the stall", closed - requested));
    progress($sformatf("mbist_midstream: packet closed %0d cycles after the stall, %0d beats",
                       closed - requested, u_stream.finished[0].beats));
    u_stream.close_armed = 0;
    u_stream.set_ready(READY_HIGH, 100);

    // Wait for BIST to finish
    forever begin
      bist_scan(1'b1, result, 1);
      if (result[1] === 1'b1) break;
      if (cycle - requested > 9000) abandon("mbist_midstream: BIST not done");
    end
    u_tap.idle(1);
    if (result !== {16'hFFFF, 2'b11}) miss($sformatf("mbist_midstream: MBIST register reads 0x%05h at the end", result));
    wait_lanes(6000, "mbist_midstream");

    // Clear the request and restart empty
    bist_scan(1'b0, result);
    u_tap.idle(4);
    bist_scan(1'b0, result);
    if (result[0] !== 1'b0) miss("mbist_midstream: BIST-active still set");
    wait_ring(20);
    expect_register(REG_STATUS, 16'h0000, "mbist_midstream after BIST");

    // Pass the next sub-datasets through every macro of both halves
    set_skew(64);
    last = plan_rows(CASE_CLEAN, 8'h62, cycle + 20, 5, row_range(0, 16));
    expect_rows(8'h62, landed_rows(row_range(0, 16)));
    set_skew(0);
    last = plan_rows(CASE_CLEAN, 8'h63, last + BYTE_GAP, 0, row_range(16, 16));
    expect_rows(8'h63, landed_rows(row_range(16, 16)));
    wait_packets(3, 40000, "mbist_midstream");
    expect_counters("mbist_midstream", counts(0, 0, 16, 96, 0, 0, 0, 2 * ROW_BYTES, 3));

    // Leave a running BIST through trst_n, which clears the request, while the
    // first pairs of a sub-dataset arrive. Those started in BIST are dropped, and
    // the lanes wait for the next lane_start.
    bist_scan(1'b1, result);
    requested = u_tap.update_dr_cycle;
    last = plan_rows(CASE_CLEAN, 8'h64, requested + 100, 9, row_range(0, 32));
    u_tap.idle(40);
    u_tap.tms_high();
    pulse_tap_reset(tap_reset_min());
    #0.5;
    u_tap.first_edge_idle();
    u_tap.load_ir(IR_MBIST);
    bist_scan(1'b0, result);
    if (result[1:0] !== 2'b00) miss($sformatf("mbist_midstream: MBIST register reads 0x%05h after trst_n cut a run", result));
    progress($sformatf("mbist_midstream: run cut by trst_n %0d cycles after its request", u_tap.capture_dr_cycle - requested));

    // Request BIST while the host stalls the next packet, and withdraw it before the stall ends
    expect_rows(8'h64, landed_rows(row_range(16, 16)), 1);
    wait_beat(500, 15000, "mbist_midstream");
    u_stream.set_ready(READY_LOW, 0);
    u_stream.close_armed = 1;
    bist_scan(1'b1, result);
    u_tap.idle(10);
    bist_scan(1'b0, result);
    wait_clk(20);
    u_stream.set_ready(READY_HIGH, 100);
    wait_packets(4, 3000, "mbist_midstream withdrawn request");
    if (!u_stream.finished[3].closed_early) miss("mbist_midstream: packet not closed after a withdrawn request");
    u_stream.close_armed = 0;
    bist_scan(1'b0, result);
    if (result[0] !== 1'b0) miss("mbist_midstream: BIST-active set after a withdrawn request");
    expect_counters("mbist_midstream after trst_n", counts(0, 0, 32, 144, 0, 0, 0, 3 * ROW_BYTES, 4));

    // Pulse rst_n in a run, which starts again while the request stands
    bist_scan(1'b1, result);
    u_tap.idle(40);
    pulse_core_reset(core_reset_min());
    requested = cycle;
    forever begin
      bist_scan(1'b1, result, 1);
      if (result[1] === 1'b1) break;
      if (cycle - requested > 9000) abandon("mbist_midstream: BIST not done after rst_n");
    end
    u_tap.idle(1);
    if (result !== {16'hFFFF, 2'b11}) miss($sformatf("mbist_midstream: MBIST register reads 0x%05h after a run cut by rst_n", result));

    // Clear the result with rst_n once the request is gone
    bist_scan(1'b0, result);
    u_tap.idle(4);
    pulse_core_reset(core_reset_min());
    u_tap.idle(4);
    bist_scan(1'b0, result);
    if (result !== 18'h0) miss($sformatf("mbist_midstream: MBIST register reads 0x%05h after rst_n", result));
    progress("mbist_midstream: BIST cut by trst_n and by rst_n");

    // Work again after both
    last = plan_rows(CASE_CLEAN, 8'h65, cycle + 20, 2, row_range(16, 16));
    expect_rows(8'h65, landed_rows(row_range(16, 16)));
    wait_packets(5, 20000, "mbist_midstream after rst_n");
    expect_counters("mbist_midstream end", rows_counts(landed_rows(row_range(16, 16))));
  endtask

  //--------------------------------------------------------------------------
  // Resets: each alone in mid-traffic, at minimum length, and across the crossings

  task automatic run_resets();
    logic [63:0] captured;
    logic [15:0] value;
    logic [15:0] written;
    logic [15:0] previous;
    logic [7:0] bytes [$];
    logic [7:0] received [$];
    longint last;
    longint pulse_edge;
    int third_edge;
    bit [63:0] sixteen;
    bit [63:0] landed;
    pair_t pair;

    // Release all three at minimum length from the power-up state
    power_up(1);
    load_case(CASE_CLEAN);
    sixteen = landed_rows(row_range(0, 16));
    expect_ring_state("resets power-up");
    expect_register(REG_STATUS, 16'h0000, "resets power-up");
    expect_register(REG_COUNTERS + SUBDATASETS_OUT, 16'h0000, "resets power-up");
    u_tap.load_ir(IR_RING);
    tap_ring(0, REG_ID, 16'h0, ID_VALUE, "resets power-up");
    ring_write(REG_IDLE_LIMIT, 16'd4);
    wait_ring(20);

    // Stream a sub-dataset through the ring and TAP resets
    last = plan_rows(CASE_CLEAN, 8'h70, cycle + 20, 0, row_range(0, 16));
    expect_rows(8'h70, sixteen);
    wait_edge(last + 100);

    // Drop a ring frame cut by ring_rst_n
    ring_write(REG_SCRATCH, 16'hBEEF);
    ring_write(REG_CONTROL, 16'h0000);
    fork
      u_ring.exchange('{8'h00, {2'b10, REG_SCRATCH}, 8'h12, 8'h34, 8'h00}, received, 0);
      begin
        @(posedge ring_clk iff ring_in_frame === 1'b1);
        @(posedge ring_clk);
        #10;
        pulse_ring_reset(ring_reset_min());
      end
    join
    wait_ring(4);
    expect_ring_state("resets ring frame");

    // Ignore a frame that starts at the second edge after the release
    @(posedge ring_clk);
    #10;
    pulse_ring_reset(ring_reset_min());
    u_ring.exchange('{8'h00, {2'b00, REG_ID}, 8'h00, 8'h00, 8'h00}, received, 0);
    if (received.size() > 4) miss($sformatf("resets: frame met by the second edge after ring_rst_n came back with %0d bytes", received.size()));

    // Serve a frame that starts at the third edge
    @(posedge ring_clk);
    #10;
    pulse_ring_reset(ring_reset_min());
    @(posedge ring_clk);
    ring_read(REG_ID, value);
    if (value !== ID_VALUE) miss($sformatf("resets: first frame after ring_rst_n read 0x%04h", value));
    expect_ring_state("resets ring first frame");
    ring_write(REG_IDLE_LIMIT, 16'd4);

    // Complete a TAP access that waits for the node in reset
    ring_rst_n = 1'b0;
    u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, 16'h5A5A}, captured);
    u_tap.idle(4);
    ring_rst_n = 1'b1;
    ring_values_reset();
    wait_ring(6);
    u_tap.idle(8);
    u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
    if (captured[23:0] !== {2'b10, REG_SCRATCH, 16'h0000}) begin
      miss($sformatf("resets: TAP write held over ring_rst_n returned 0x%06h", captured[23:0]));
    end
    u_tap.idle(8);
    scratch_value = 16'h5A5A;
    expect_ring_state("resets TAP access over ring_rst_n");

    // Start a second TAP access while the first waits, and report the second.
    // Give both their completion time, one after the other.
    ring_rst_n = 1'b0;
    u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, 16'hA5A5}, captured);
    u_tap.scan_dr(24, {40'h0, 2'b10, REG_IDLE_LIMIT, 16'h0033}, captured);
    u_tap.idle(4);
    ring_rst_n = 1'b1;
    ring_values_reset();
    wait_ring(12);
    u_tap.idle(16);
    u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
    if (captured[23:0] !== {2'b10, REG_IDLE_LIMIT, 16'h0000}) begin
      miss($sformatf("resets: second TAP write held over ring_rst_n returned 0x%06h", captured[23:0]));
    end
    u_tap.idle(8);
    ring_read(REG_SCRATCH, value);
    if (value !== 16'hA5A5 && value !== 16'h0000) miss($sformatf("resets: SCRATCH 0x%04h after two held TAP writes", value));
    scratch_value = value;
    idle_limit_value = 16'h0033;
    expect_ring_state("resets two TAP accesses over ring_rst_n");
    ring_write(REG_IDLE_LIMIT, 16'd4);

    // Drop a pending TAP access with trst_n in the middle of a scan
    ring_rst_n = 1'b0;
    u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, 16'h7777}, captured);
    u_tap.move(1'b1);
    u_tap.move(1'b0);
    u_tap.move(1'b0);
    u_tap.idle(5);
    @(negedge tck);
    #5;
    u_tap.tms_high();
    pulse_tap_reset(tap_reset_min());
    #0.5;
    u_tap.first_edge_idle();
    u_tap.load_ir(IR_RING);
    ring_rst_n = 1'b1;
    ring_values_reset();
    wait_ring(6);
    u_tap.idle(8);
    expect_ring_state("resets trst_n drops a pending access");
    tap_ring(0, REG_ID, 16'h0, ID_VALUE, "resets after trst_n");
    ring_write(REG_IDLE_LIMIT, 16'd4);

    wait_packets(1, 20000, "resets ring and TAP");
    expect_counters("resets ring and TAP", rows_counts(sixteen));

    // Stream one sub-dataset and fill another, then pulse rst_n
    last = plan_rows(CASE_CLEAN, 8'h71, cycle + 20, 0, row_range(0, 16));
    expect_rows(8'h71, sixteen);
    wait_edge(last);
    wait_beat(1, 15000, "resets");
    last = plan_rows(CASE_CLEAN, 8'h72, cycle + 20, 0, row_range(0, 8));
    wait_beat(500, 3000, "resets");
    @(posedge clk);
    pulse_edge = cycle;

    // Take pairs from the third edge after the release, not the second
    third_edge = int'($floor((core_reset_min() + 1.0) / clk_period)) + 3;
    landed = '0;
    for (int lane = 8; lane < LANES; lane++) begin
      pair = make_pair(CASE_CLEAN, lane, 8'h73);
      pair.start = pulse_edge + ((lane == 9) ? third_edge - 1 : third_edge);
      void'(u_lanes.add_pair(lane, pair));
      landed[lane] = (lane != 9);
    end
    #1;
    pulse_core_reset(core_reset_min());
    expect_rows(8'h73, landed);
    progress("resets: rst_n pulsed during a packet and during ingest");
    wait_ring(20);
    expect_register(REG_COUNTERS + SUBDATASETS_OUT, 16'h0000, "resets counters after rst_n");
    expect_register(REG_COUNTERS + MISSING_ROWS, 16'h0000, "resets counters after rst_n");
    expect_ring_state("resets after rst_n");
    wait_packets(2, 30000, "resets after rst_n");
    expect_counters("resets after rst_n", rows_counts(landed));

    // Pulse all three together at minimum length
    @(posedge clk);
    #2;
    u_tap.tms_high();
    fork
      pulse_core_reset(core_reset_min());
      pulse_ring_reset(ring_reset_min());
      pulse_tap_reset(tap_reset_min());
    join
    u_tap.after_reset();
    wait_ring(4);
    expect_ring_state("resets together");
    expect_counters("resets together", counts(0, 0, 0, 0, 0, 0, 0, 0, 0));
    u_tap.load_ir(IR_RING);
    tap_ring(0, REG_ID, 16'h0, ID_VALUE, "resets together");
    progress("resets: all three pulsed together");

    // Step rst_n across the transfers between the ring node and the core, with
    // CONTROL = 0 to be taken again afterwards. The transfers repeat on their own
    // every few ring_clk cycles, so the pulse moves by 8 ns from step to step,
    // less than a clk period, over more than one transfer.
    ring_write(REG_CONTROL, 16'h0000);
    ring_write(REG_IDLE_LIMIT, 16'd4);
    for (int step = 0; step < 36; step++) begin
      pair = make_pair(CASE_CLEAN, 0, 8'h74);
      pair.bad_crc = 1;
      pair.length = HEADER_BYTES;
      void'(u_lanes.add_pair(0, pair));
      wait_lanes(200, "resets step");
      wait_ring(17);
      fork
        repeat (2) begin
          ring_read(REG_COUNTERS + HEADER_ERRORS, value);
          if (value !== 16'd1 && value !== 16'd0) miss($sformatf("resets step %0d: HEADER_ERRORS read 0x%04h", step, value));
        end
        begin
          #(step * 8.0);
          pulse_core_reset(core_reset_min());
        end
      join

      // Send a header once the core has CONTROL again, which it must drop
      wait_ring(17);
      pair = make_pair(CASE_CLEAN, 0, 8'h74);
      pair.length = HEADER_BYTES;
      void'(u_lanes.add_pair(2, pair));
      wait_lanes(200, "resets step");
      wait_ring(17);
      ring_read(REG_COUNTERS + HEADER_ERRORS, value);
      if (value !== 16'd0) miss($sformatf("resets step %0d: HEADER_ERRORS 0x%04h after rst_n", step, value));
      ring_read(REG_COUNTERS + DROPPED_ROWS, value);
      if (value !== 16'd1) miss($sformatf("resets step %0d: DROPPED_ROWS 0x%04h, CONTROL not taken again after rst_n", step, value));
    end
    expect_register(REG_STATUS, 16'h0000, "resets steps");
    ring_write(REG_CONTROL, 16'h0001);
    wait_ring(20);
    progress("resets: rst_n stepped across 36 phases of the ring transfers");

    // Stream a sub-dataset while ring_rst_n steps across TAP accesses
    last = plan_rows(CASE_CLEAN, 8'h75, cycle + 20, 0, row_range(0, 16));
    expect_rows(8'h75, sixteen);
    for (int step = 0; step < 16; step++) begin
      written = random_word() & 16'hFFFF;
      @(posedge tck);
      fork
        u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, written}, captured);
        begin
          #(1400.0 - 50.0 + step * 25.0);
          pulse_ring_reset(ring_reset_min());
        end
        repeat (4) u_ring.exchange('{8'h00, {2'b00, REG_ID}, 8'h00, 8'h00, 8'h00}, received, 0);
      join
      u_tap.idle(8);
      wait_ring(8);
      u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
      if (captured[23:0] !== {2'b10, REG_SCRATCH, 16'h0000}) begin
        miss($sformatf("resets ring step %0d: TAP write returned 0x%06h", step, captured[23:0]));
      end
      u_tap.idle(8);
      ring_read(REG_SCRATCH, value);
      if (value !== written && value !== 16'h0000) begin
        miss($sformatf("resets ring step %0d: SCRATCH 0x%04h, not 0x%04h or 0", step, value, written));
      end
      scratch_value = value;
      expect_ring_state($sformatf("resets ring step %0d", step));
      ring_write(REG_IDLE_LIMIT, 16'd4);
    end
    progress("resets: ring_rst_n stepped across sixteen phases of TAP accesses");

    // Step trst_n across TAP accesses
    for (int step = 0; step < 16; step++) begin
      written = random_word() & 16'hFFFF;
      ring_read(REG_SCRATCH, previous);
      @(posedge tck);
      fork
        u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, written}, captured);
        begin
          #(1400.0 - 50.0 + step * 25.0);
          pulse_tap_reset(tap_reset_min());
        end
      join
      u_tap.reset_by_tms();
      u_tap.load_ir(IR_RING);
      wait_ring(10);
      ring_read(REG_SCRATCH, value);
      if (value !== written && value !== previous) begin
        miss($sformatf("resets TAP step %0d: SCRATCH 0x%04h, not 0x%04h or 0x%04h", step, value, written, previous));
      end
      scratch_value = value;
      tap_ring(0, REG_ID, 16'h0, ID_VALUE, $sformatf("resets TAP step %0d", step));
    end
    progress("resets: trst_n stepped across sixteen phases of TAP accesses");

    wait_packets(3, 30000, "resets end");
    expect_counters("resets end", add_counts(counts(0, 0, 1, 0, 0, 0, 0, 0, 0), rows_counts(sixteen)));
    expect_ring_state("resets end");
  endtask

  //--------------------------------------------------------------------------
  // Scan: enter test mode from a random start, shift, leave, and work again

  task automatic run_scan();
    longint last;
    bit [63:0] sixteen;

    load_case(CASE_CLEAN);
    sixteen = landed_rows(row_range(0, 16));

    // Hold off the design's own assertions, which presume a reset, until leaving
    // test mode has reset the core and the ring node
    $assertoff;

    // Reach Test-Logic-Reset through tms alone and select SCAN
    #100;
    u_tap.reset_by_tms();
    u_tap.load_ir(IR_SCAN);
    progress("scan: test mode entered");

    // Shift on clk and ring_clk in phase at 25 MHz, with a capture cycle now and then
    @(negedge ring_clk);
    shift_clocks = 1;
    u_stream.set_ready(READY_RANDOM, 50);
    for (int shift = 0; shift < 2400; shift++) begin
      @(negedge ring_clk);
      scan_in = random_word() & 16'hFFFF;
      scan_en = (shift % 300) != 299;
    end
    @(negedge ring_clk);
    scan_en = 1'b0;
    shift_clocks = 0;
    u_stream.set_ready(READY_HIGH, 100);
    wait_clk(20);
    progress("scan: 2400 shift cycles done");

    // Leave test mode, after which nothing may leave without traffic
    u_tap.load_ir(IR_BYPASS);
    #1;
    $asserton;
    u_stream.checking = 1;
    u_ring.checking = 1;
    wait_clk(400);
    wait_ring(10);
    progress("scan: test mode left, stream and ring quiet");

    // Come back with the reset values and pass a sub-dataset
    ring_values_reset();
    expect_ring_state("scan exit");
    expect_register(REG_STATUS, 16'h0000, "scan exit");
    expect_counters("scan exit", counts(0, 0, 0, 0, 0, 0, 0, 0, 0));
    ring_write(REG_IDLE_LIMIT, 16'd4);
    wait_ring(20);
    last = plan_rows(CASE_CLEAN, 8'h80, cycle + 20, 0, row_range(0, 16));
    expect_rows(8'h80, sixteen);
    wait_packets(1, 30000, "scan");
    expect_counters("scan", rows_counts(sixteen));
  endtask

  `include "dsb_tb_cutoffs.svh"
  `include "dsb_tb_order.svh"
  `include "dsb_tap_ratios.svh"
  `include "dsb_abandoned_pair.svh"
  `include "dsb_reset_sweep.svh"
  `include "dsb_mbist_faults.svh"

  // Select the run and keep a watchdog on it
  initial begin
    string test_name;
    int seed;
    real limit_cycles;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = DEFAULT_PERIOD;
    if ($value$plusargs("seed=%d", seed)) seed_random(seed);
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = 0;
    if (test_name == "scan") begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      trst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      trst_n = 1'b0;
    end
    case (test_name)
      "workload": limit_cycles = 140000;
      "decode": limit_cycles = 260000;
      "reset_sweep": limit_cycles = 300000;
      default: limit_cycles = 110000;
    endcase
    fork
      begin
        #(limit_cycles * clk_period + 200000.0);
        abandon($sformatf("watchdog: run %s did not finish", test_name));
      end
    join_none
    progress($sformatf("run %s, clk period %0.3f ns", test_name, clk_period));
    case (test_name)
      "workload": run_workload();
      "decode": run_decode();
      "backpressure": run_backpressure();
      "headers": run_headers();
      "ring": run_ring();
      "tap": run_tap();
      "mbist_midstream": run_mbist_midstream();
      "resets": run_resets();
      "scan": run_scan();
      "cutoffs": run_cutoffs();
      "reset_sweep": run_reset_sweep();
      "mbist_faults": run_mbist_faults();
      default: abandon($sformatf("no run named '%s'", test_name));
    endcase
    if (!u_stream.idle()) miss($sformatf("%0d packets never arrived", u_stream.expected.size()));
    if (misses == 0) begin
      progress($sformatf("run %s passed", test_name));
      $display("BENCH PASS");
    end else begin
      progress($sformatf("run %s failed with %0d misses", test_name, misses));
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
