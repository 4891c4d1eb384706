// TAP checks testbench
`timescale 1ns/1ps
module dsb_tap_checks_tb;
  import dsb_tb_pkg::*;

  localparam real CLK_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam realtime FAR = 1.0e15;

  // Clocks, each with its own period
  real    clk_period = CLK_PERIOD;
  real    ring_period = RING_PERIOD;
  real    tck_period = TCK_PERIOD;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   tck = 1'b0;
  longint cycle = 0;

  // Resets and scan pins
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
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

  // Register ring clock. ring_stretch lengthens the next half period once,
  // which moves ring_clk against tck.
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
    end
  end

  // TAP clock. A check stops it at its level from the last edge before
  // tck_stop_from until tck_stop_until; no edge falls in between.
  realtime tck_stop_from = FAR;
  realtime tck_stop_until = 0.0;
  realtime tck_edge_time = 0.0;

  initial begin
    #11.3;
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
      tck_edge_time = $realtime;
      if ($realtime + tck_period / 2.0 >= tck_stop_from) begin
        if (tck_stop_until > $realtime) #(tck_stop_until - $realtime);
        tck_stop_from = FAR;
      end
    end
  end

  // Leaving test mode resets the ring node, which the ring checker follows
  always @(negedge dut.test_mode) u_ring.node_reset();

  //--------------------------------------------------------------------------
  // Findings. Each kind is printed a few times and then only counted.

  localparam int SHOWN_PER_KIND = 4;
  int finding_count [string];
  int findings = 0;

  function automatic void finding(string kind, string text);
    findings++;
    if (!finding_count.exists(kind)) finding_count[kind] = 0;
    finding_count[kind]++;
    if (finding_count[kind] <= SHOWN_PER_KIND) $display("[%t] MISS %s: %s", $realtime, kind, text);
  endfunction

  // Outcome comparisons, each counted under its own name so that a planted
  // fault shows which comparison it breaks
  int outcome_cases [string];
  int outcome_wrong [string];

  function automatic bit outcome(string name, bit good);
    if (!outcome_cases.exists(name)) begin
      outcome_cases[name] = 0;
      outcome_wrong[name] = 0;
    end
    outcome_cases[name]++;
    if (!good) outcome_wrong[name]++;
    return good;
  endfunction

  function automatic void finding_summary();
    foreach (finding_count[kind]) progress($sformatf("misses of kind '%s': %0d", kind, finding_count[kind]));
    foreach (outcome_cases[name]) begin
      progress($sformatf("outcome %s: %s in %0d of %0d cases", name, (outcome_wrong[name] == 0) ? "right" : "wrong",
                         (outcome_wrong[name] == 0) ? outcome_cases[name] : outcome_wrong[name], outcome_cases[name]));
    end
  endfunction

  //--------------------------------------------------------------------------
  // Waits and clocks

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until a moment, or not at all where it has passed. A negative delay
  // would wait for about 2^64 time units in the simulator.
  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // Per-case watchdog. A case that runs past its limit ends the check with
  // the case named, so that a wait that never ends cannot hold the run.
  int case_serial = 0;

  task automatic case_begin(input string name, input real limit_ns);
    case_serial++;
    fork
      begin
        automatic int serial = case_serial;
        automatic string label = name;
        automatic real limit = limit_ns;
        #(limit);
        if (case_serial == serial) abandon($sformatf("watchdog: %s did not finish in %0.1f us", label, limit / 1000.0));
      end
    join_none
  endtask

  function automatic void case_end();
    case_serial++;
  endfunction

  // Change a period. Each generator takes it at its next half period, so no
  // clock makes a short pulse.
  task automatic set_clocks(input real tck_value, input real ring_value);
    tck_period = tck_value;
    ring_period = ring_value;
    repeat (2) @(posedge tck);
    repeat (2) @(posedge ring_clk);
  endtask

  //--------------------------------------------------------------------------
  // Minimum reset pulses

  function automatic real core_reset_length();
    return (4.0 * clk_period > 4.0 * ring_period) ? 4.0 * clk_period : 4.0 * ring_period;
  endfunction

  function automatic real ring_reset_length();
    return (4.0 * clk_period > 4.0 * ring_period) ? 4.0 * clk_period : 4.0 * ring_period;
  endfunction

  function automatic real tap_reset_length();
    return 4.0 * ring_period;
  endfunction

  //--------------------------------------------------------------------------
  // Register ring and TAP access helpers

  logic [15:0] scratch_value = 16'h0000;
  logic [15:0] control_value = CONTROL_RESET;
  logic [15:0] idle_limit_value = IDLE_LIMIT_RESET;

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

  function automatic void ring_values_reset();
    scratch_value = 16'h0000;
    control_value = CONTROL_RESET;
    idle_limit_value = IDLE_LIMIT_RESET;
  endfunction

  // Capture-DR value of a finished access, from section Register ring
  function automatic logic [23:0] ring_result(logic [23:0] command);
    bit error;
    logic [15:0] data;
    error = frame_error(command[23:16]);
    case (command[21:16])
      REG_ID: data = ID_VALUE;
      REG_CONTROL: data = control_value;
      REG_IDLE_LIMIT: data = idle_limit_value;
      REG_SCRATCH: data = scratch_value;
      default: data = 16'h0000;
    endcase
    if (command[23] || error) data = 16'h0000;
    return {1'b1, error, command[21:16], data};
  endfunction

  // Follow a finished access in the expected register values
  function automatic void ring_applied(logic [23:0] command);
    if (!command[23] || frame_error(command[23:16])) return;
    case (command[21:16])
      REG_CONTROL: control_value = command[15:0] & 16'h0001;
      REG_IDLE_LIMIT: idle_limit_value = command[15:0];
      REG_SCRATCH: scratch_value = command[15:0];
      default: ;
    endcase
  endfunction

  // Release all three resets, ring node checked from then on
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #(200.0 + 4.0 * ring_period + 4.0 * tck_period);
    u_ring.checking = 1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    u_tap.after_reset();
    ring_values_reset();
    wait_ring(4);
    wait_clk(24);
  endtask

  // Pulse trst_n with tms high and leave Test-Logic-Reset at the first edge
  task automatic tap_reset_pulse(input real length);
    u_tap.tms_high();
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
    u_tap.after_reset();
    #0.5;
    u_tap.first_edge_idle();
  endtask

  `include "dsb_tap_update_edge.svh"
  `include "dsb_tap_reset_sweeps.svh"
  `include "dsb_tap_ratios.svh"
  `include "dsb_tap_resets.svh"
  `include "dsb_tap_trst_window.svh"
  `include "dsb_tap_bist_reset.svh"

  // Select the check and keep a watchdog on it
  initial begin
    string check_name;
    int seed;
    real limit_us;
    $timeformat(-9, 1, " ns", 14);
    if (!$value$plusargs("check=%s", check_name)) check_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 200000.0;
    fork
      begin
        #(limit_us * 1000.0);
        abandon($sformatf("watchdog: check %s did not finish in %0.0f us", check_name, limit_us));
      end
    join_none
    progress($sformatf("check %s, seed %0d", check_name, seed));
    case (check_name)
      "update_edge": run_update_edge();
      "reset_sweeps": run_reset_sweeps();
      "tap_ratios": run_tap_ratios();
      "tap_resets": run_tap_resets();
      "bist_reset": run_bist_reset();
      default: abandon($sformatf("no check named '%s'", check_name));
    endcase
    finding_summary();
    if (misses == 0 && findings == 0) begin
      $display("%s: bench checks passed", check_name);
    end else begin
      $display("%s: bench checks failed, %0d misses, %0d findings", check_name, misses, findings);
    end
    $finish;
  end

endmodule
