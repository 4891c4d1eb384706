// Scan shift through every chain
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam logic [3:0] IR_SCAN = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int EXTRA_SHIFTS = 200;
  localparam int REPORT_LIMIT = 12;

  // Tester pins
  logic        shift_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire         tdo_en;
  wire [15:0]  scan_out;
  wire [63:0]  axis_tdata;
  wire         axis_tvalid;
  wire         axis_tlast;
  wire [7:0]   axis_tuser;
  wire [7:0]   axis_tid;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;

  yardarm_dsb dut (
    .clk            (shift_clk),
    .rst_n          (rst_n),
    .lane_data      (128'h0),
    .lane_valid     (16'h0),
    .lane_start     (16'h0),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tlast     (axis_tlast),
    .axis_tuser     (axis_tuser),
    .axis_tid       (axis_tid),
    .axis_tready    (1'b1),
    .ring_clk       (shift_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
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

  netlist_tap_driver tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  `include "scan_probes.svh"

  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Bits shifted in, one word a cycle with bit c for chain index c
  logic [CHAINS-1:0] stream [];
  int max_length;
  int lockups;
  int shifts;
  int misses = 0;
  int out_checks = 0;
  int probe_checks = 0;

  function automatic void miss(string text);
    misses++;
    if (misses <= REPORT_LIMIT) $display("[%t] MISS %s", $realtime, text);
  endfunction

  // Alternating, then a walking one at a different place in each chain, then random
  function automatic void make_stream();
    stream = new[shifts];
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < 16) begin
          stream[cycle][chain] = (cycle + chain) % 2;
        end else if (cycle < 16 + 2 * CHAINS) begin
          stream[cycle][chain] = cycle - 16 == 2 * chain;
        end else begin
          stream[cycle][chain] = $urandom_range(1);
        end
      end
    end
  endfunction

  // Every scan_out shows the bit shifted in exactly its chain length earlier
  function automatic void check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= CHAIN_LENGTH[chain]) begin
        logic expected;
        logic seen;
        expected = stream[cycle - CHAIN_LENGTH[chain]][chain];
        seen = scan_out[CHAIN_OUT_BIT[chain]];
        out_checks++;
        if (seen !== expected) begin
          miss($sformatf("chain %0d: scan_out[%0d] is %b before shift %0d, expected %b from shift %0d",
                         CHAIN_ID[chain], CHAIN_OUT_BIT[chain], seen, cycle, expected,
                         cycle - CHAIN_LENGTH[chain]));
        end
      end
    end
  endfunction

  // Every element holds the bit that its place in the chain definition gives
  function automatic void check_probes(int cycle);
    int checked = 0;
    for (int probe = 0; probe < PROBES; probe++) begin
      int source;
      logic expected;
      source = cycle - 1 - PROBE_STAGE[probe];
      if (source < 0 || source >= shifts) continue;
      expected = stream[source][PROBE_CHAIN[probe]];
      checked++;
      if (probe_q[probe] !== expected) begin
        miss($sformatf("chain %0d: %s %s holds %b after %0d shifts, expected %b for stage %0d",
                       CHAIN_ID[PROBE_CHAIN[probe]], PROBE_LOCKUP[probe] ? "lockup latch" : "flop",
                       PROBE_NAME[probe], probe_q[probe], cycle, expected, PROBE_STAGE[probe]));
      end
    end
    probe_checks += checked;
    $display("[%t] scan shift: %0d elements checked after %0d shifts", $realtime, checked, cycle);
  endfunction

  // Check after two partial loads and over the full chains
  function automatic bit probe_point(int cycle);
    return cycle == 40 || cycle == 500 || (cycle >= max_length + 8 && cycle < max_length + 24);
  endfunction

  initial begin
    logic [3:0] captured;
    $timeformat(-9, 1, " ns", 12);

    // Check the chain definition against itself
    max_length = 0;
    lockups = 0;
    for (int probe = 0; probe < PROBES; probe++) lockups += PROBE_LOCKUP[probe];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] != CHAIN_FLOPS[chain]) begin
        miss($sformatf("chain %0d: length %0d given, %0d flops listed",
                       CHAIN_ID[chain], CHAIN_LENGTH[chain], CHAIN_FLOPS[chain]));
      end
      if (CHAIN_LENGTH[chain] > max_length) max_length = CHAIN_LENGTH[chain];
    end
    shifts = max_length + EXTRA_SHIFTS;
    make_stream();
    $display("[%t] scan shift: %0d chains, %0d flops, %0d lockup latches, longest chain %0d, %0d shifts",
             $realtime, CHAINS, PROBES - lockups, lockups, max_length, shifts);

    // Reset the TAP and select SCAN
    repeat (2) @(posedge tck);
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b1;
    tap.reset_to_idle();
    tap.load_ir(IR_SCAN, captured);
    if (captured !== IR_CAPTURE) miss($sformatf("instruction register captured %b", captured));
    $display("[%t] scan shift: SCAN instruction loaded", $realtime);

    // Check in the low phase of the shift clock, where every lockup latch is
    // open and shows the bit of the flop before it
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    for (int cycle = 0; cycle <= shifts; cycle++) begin
      if (cycle < shifts) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[CHAIN_IN_BIT[chain]] = stream[cycle][chain];
      end
      #(SHIFT_PERIOD / 4.0);
      check_outputs(cycle);
      if (probe_point(cycle)) check_probes(cycle);
      if (cycle % 250 == 0) $display("[%t] scan shift: %0d shifts, %0d misses", $realtime, cycle, misses);
      #(SHIFT_PERIOD / 4.0);
      if (cycle < shifts) begin
        shift_clk = 1'b1;
        #(SHIFT_PERIOD / 2.0);
        shift_clk = 1'b0;
      end
    end
    scan_en = 1'b0;

    $display("[%t] scan shift: %0d scan_out checks, %0d element checks", $realtime, out_checks, probe_checks);
    if (misses == 0) begin
      $display("scan shift: PASS");
      $finish;
    end else begin
      $display("scan shift: FAIL with %0d misses", misses);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
