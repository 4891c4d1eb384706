// TAP unit testbench
`timescale 1ns / 1ps

module dsb_tap_tb;

  localparam real TCK_HALF = 25.0;
  // Half of the clk period: +period_ns, or 8.695 ns (115 MHz) when not
  // given
  function automatic real clk_half_period();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) return period_ns / 2.0;
    return 4.3475;
  endfunction
  real CLK_HALF = clk_half_period();
  localparam real RING_HALF = 20.0;

  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_SCAN   = 4'b1000;
  localparam logic [3:0] IR_MBIST  = 4'b1001;
  localparam logic [3:0] IR_RING   = 4'b1010;

  logic tck = 1'b0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic trst_n;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic test_mode;
  logic mbist_request;
  logic mbist_done;
  logic [15:0] mbist_pass;
  logic bist_active;
  logic ring_request;
  logic ring_write;
  logic [5:0] ring_address;
  logic [15:0] ring_wdata;
  logic ring_ack;
  logic ring_error;
  logic [15:0] ring_rdata;

  int passed = 0;
  int failed = 0;

  always #(TCK_HALF) tck = ~tck;
  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  dsb_tap dut (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .bist_active   (bist_active),
    .ring_request  (ring_request),
    .ring_write    (ring_write),
    .ring_address  (ring_address),
    .ring_wdata    (ring_wdata),
    .ring_ack      (ring_ack),
    .ring_error    (ring_error),
    .ring_rdata    (ring_rdata)
  );

  // Core clock side of the BIST, with a short run
  logic [1:0] request_stages;
  logic [15:0] run_result = 16'hA5C3;
  int unsigned core_count;
  logic core_running;

  always @(posedge clk) begin
    request_stages <= {request_stages[0], mbist_request};
  end

  initial begin
    mbist_done = 1'b0;
    mbist_pass = 16'h0000;
    bist_active = 1'b0;
    core_running = 1'b0;
    core_count = 0;
  end

  // Clear done at the request, toggle the pass bits during the run and set
  // the result with done
  always @(posedge clk) begin
    if (request_stages[1] && !core_running && !bist_active) begin
      core_running <= 1'b1;
      mbist_done <= 1'b0;
      core_count <= 0;
    end else if (core_running && request_stages[1]) begin
      core_count <= core_count + 1;
      if (core_count == 8) begin
        bist_active <= 1'b1;
        mbist_pass <= 16'hFFFF;
      end else if (core_count > 8 && core_count < 300) begin
        mbist_pass <= 16'($urandom);
      end else if (core_count == 300) begin
        mbist_pass <= run_result;
        mbist_done <= 1'b1;
        core_running <= 1'b0;
      end
    end else if (!request_stages[1]) begin
      core_running <= 1'b0;
      bist_active <= 1'b0;
    end
  end

  // Ring side, with registers at addresses below 32 and a stall control
  logic [15:0] ring_registers [0:63];
  logic [1:0] ring_stages;
  logic ring_hold = 1'b0;
  int ring_accesses = 0;

  initial begin
    ring_ack = 1'b0;
    ring_error = 1'b0;
    ring_rdata = 16'h0000;
    for (int i = 0; i < 64; i++) begin
      ring_registers[i] = 16'(i * 16'h0101);
    end
  end

  always @(posedge ring_clk) begin
    ring_stages <= {ring_stages[0], ring_request};
    if (ring_stages[1] && !ring_ack && !ring_hold) begin
      ring_ack <= 1'b1;
      ring_accesses <= ring_accesses + 1;
      ring_error <= ring_address >= 6'd32;
      if (ring_write) begin
        ring_rdata <= 16'h0000;
        if (ring_address < 6'd32) begin
          ring_registers[ring_address] <= ring_wdata;
        end
      end else begin
        ring_rdata <= (ring_address < 6'd32) ? ring_registers[ring_address] : 16'h0000;
      end
    end else if (!ring_stages[1]) begin
      ring_ack <= 1'b0;
    end
  end

  // Check that the command holds while the request is high
  logic [23:0] last_command;
  logic last_request = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_request && last_request && {ring_write, 1'b0, ring_address, ring_wdata} != last_command) begin
      $error("ring command changed while the request was high");
      failed++;
    end
    last_request <= ring_request;
    last_command <= {ring_write, 1'b0, ring_address, ring_wdata};
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL: %s", what);
    end
  endtask

  // One tck cycle: tdo is the value the edge samples
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #1;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  task automatic go_idle();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
  endtask

  // Reference controller
  function automatic logic [3:0] next_state(input logic [3:0] state, input logic tms_value);
    case (state)
      4'hF: return tms_value ? 4'hF : 4'hC;
      4'hC: return tms_value ? 4'h7 : 4'hC;
      4'h7: return tms_value ? 4'h4 : 4'h6;
      4'h6: return tms_value ? 4'h1 : 4'h2;
      4'h2: return tms_value ? 4'h1 : 4'h2;
      4'h1: return tms_value ? 4'h5 : 4'h3;
      4'h3: return tms_value ? 4'h0 : 4'h3;
      4'h0: return tms_value ? 4'h5 : 4'h2;
      4'h5: return tms_value ? 4'h7 : 4'hC;
      4'h4: return tms_value ? 4'hF : 4'hE;
      4'hE: return tms_value ? 4'h9 : 4'hA;
      4'hA: return tms_value ? 4'h9 : 4'hA;
      4'h9: return tms_value ? 4'hD : 4'hB;
      4'hB: return tms_value ? 4'h8 : 4'hB;
      4'h8: return tms_value ? 4'hD : 4'hA;
      default: return tms_value ? 4'h7 : 4'hC;
    endcase
  endfunction

  // Walk every transition and compare with the reference
  task automatic test_state_walk();
    logic [3:0] expected;
    bit [31:0] covered;
    bit all_match;
    logic tms_value;
    go_idle();
    expected = 4'hC;
    covered = '0;
    all_match = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      tms_value = 1'($urandom_range(0, 1));
      covered[{expected, tms_value}] = 1'b1;
      expected = next_state(expected, tms_value);
      move(tms_value);
      if (dut.state_q !== expected || tdo_en !== (expected == 4'h2 || expected == 4'hA)) begin
        all_match = 1'b0;
      end
    end
    check(all_match, "state and tdo_en follow the reference over 3000 random edges");
    check(covered == 32'hFFFF_FFFF, "all 32 transitions visited");
    $display("state walk done");
  endtask

  // Five tms-high edges reach Test-Logic-Reset from every state
  task automatic test_five_edge_reset();
    bit all_reset;
    logic [3:0] expected;
    all_reset = 1'b1;
    for (int target = 0; target < 16; target++) begin
      go_idle();
      load_ir(IR_SCAN);
      expected = 4'hC;
      while (expected != 4'(target)) begin
        logic tms_value;
        tms_value = 1'($urandom_range(0, 1));
        expected = next_state(expected, tms_value);
        move(tms_value);
      end
      repeat (5) move(1'b1);

      // Update stages clear at the falling edge in Test-Logic-Reset, which
      // for the farthest states comes only after the fifth rising edge
      @(negedge tck);
      #1;
      if (dut.state_q !== 4'hF || test_mode !== 1'b0 || dut.ir_q !== IR_BYPASS) begin
        all_reset = 1'b0;
        $display("  reset from state %h failed", target);
      end
    end
    check(all_reset, "five tms-high edges reset from every state");
    $display("five-edge reset done");
  endtask

  task automatic test_ir_and_bypass();
    logic [3:0] captured;
    logic [63:0] out;
    logic [63:0] pattern;
    go_idle();
    shift_ir(IR_BYPASS, captured);
    check(captured == 4'b0101, "IR captures 0101");
    shift_ir(4'b0011, captured);
    check(captured == 4'b0101, "IR captures 0101 again");
    check(dut.ir_q == 4'b0011, "IR holds the shifted code");

    // Check bypass under BYPASS and under an unused code
    pattern = {$urandom, $urandom};
    shift_dr(33, pattern, out);
    check(out[0] == 1'b0 && out[32:1] == pattern[31:0], "unused code acts as a 1-bit bypass");
    load_ir(IR_BYPASS);
    shift_dr(20, pattern, out);
    check(out[0] == 1'b0 && out[19:1] == pattern[18:0], "BYPASS is one bit and captures 0");
    repeat (5) move(1'b1);
    check(dut.ir_q == IR_BYPASS, "BYPASS after reset");
    $display("IR and bypass done");
  endtask

  task automatic test_scan();
    logic [63:0] out;
    go_idle();
    load_ir(IR_SCAN);
    check(test_mode == 1'b1, "SCAN sets test mode");
    shift_dr(8, 64'h5A, out);
    check(out[7:0] == 8'hB4, "SCAN selects the bypass register");
    check(test_mode == 1'b1, "test mode holds through a DR scan");
    load_ir(IR_BYPASS);
    check(test_mode == 1'b0, "another instruction clears test mode");
    load_ir(IR_SCAN);
    check(test_mode == 1'b1, "SCAN sets test mode again");
    repeat (5) move(1'b1);
    check(test_mode == 1'b0, "Test-Logic-Reset clears test mode");
    move(1'b0);
    load_ir(IR_SCAN);
    trst_n = 1'b0;
    #1;
    check(test_mode == 1'b0 && tdo_en == 1'b0, "trst_n clears test mode and tdo_en at once");
    #100;
    trst_n = 1'b1;
    $display("SCAN done");
  endtask

  task automatic wait_tck(input int cycles);
    repeat (cycles) @(posedge tck);
  endtask

  task automatic test_mbist();
    logic [63:0] out;
    go_idle();
    load_ir(IR_MBIST);
    shift_dr(18, 64'h0, out);
    check(out[17:0] == 18'h0, "MBIST register reads 0 before any run");

    // Start a run and read the result
    run_result = 16'hA5C3;
    shift_dr(18, 64'h1, out);
    check(mbist_request == 1'b1, "Update-DR with bit 0 set requests BIST");
    wait_tck(20);
    shift_dr(18, 64'h1, out);
    check(out[0] == 1'b1 && out[1] == 1'b0 && out[17:2] == 16'h0, "BIST active, not done, pass reads 0 while running");
    wait_tck(80);
    shift_dr(18, 64'h1, out);
    check(out[0] == 1'b1 && out[1] == 1'b1 && out[17:2] == 16'hA5C3, "done with the run's pass bits");

    // Clear the request and keep the result
    shift_dr(18, 64'h0, out);
    check(mbist_request == 1'b0, "Update-DR with bit 0 clear drops the request");
    wait_tck(10);
    shift_dr(18, 64'h0, out);
    check(out[0] == 1'b0 && out[1] == 1'b1 && out[17:2] == 16'hA5C3, "result holds after the request clears");

    // Read straight after a new run starts: done may be stale but the pass bits must be the old ones
    run_result = 16'h0F0F;
    shift_dr(18, 64'h1, out);
    shift_dr(18, 64'h1, out);
    check(out[1] == 1'b0 || out[17:2] == 16'hA5C3, "a stale done shows the previous result");
    wait_tck(100);
    shift_dr(18, 64'h1, out);
    check(out[1:0] == 2'b11 && out[17:2] == 16'h0F0F, "second run result");

    // Leave by another instruction and by Test-Logic-Reset
    load_ir(IR_BYPASS);
    check(mbist_request == 1'b0, "loading another instruction clears the request");
    load_ir(IR_MBIST);
    shift_dr(18, 64'h1, out);
    check(mbist_request == 1'b1, "request set again");
    load_ir(IR_MBIST);
    check(mbist_request == 1'b1, "reloading MBIST keeps the request");
    repeat (5) move(1'b1);
    check(mbist_request == 1'b0, "Test-Logic-Reset clears the request");
    move(1'b0);
    wait_tck(10);
    check(bist_active == 1'b0, "core side left BIST");
    $display("MBIST done");
  endtask

  task automatic ring_access(input logic write, input logic [5:0] address, input logic [15:0] data, output logic [23:0] result);
    logic [63:0] out;
    shift_dr(24, {40'h0, write, 1'b0, address, data}, out);
    wait_tck(8);
    shift_dr(24, 64'h0, out);
    result = out[23:0];
  endtask

  task automatic test_ring();
    logic [23:0] result;
    logic [63:0] out;
    realtime update_time;
    realtime done_time;
    bit all_ok;
    go_idle();
    load_ir(IR_RING);

    // Writes and reads
    all_ok = 1'b1;
    for (int i = 0; i < 12; i++) begin
      logic [5:0] address;
      logic [15:0] data;
      address = 6'($urandom_range(0, 31));
      data = 16'($urandom);
      ring_access(1'b1, address, data, result);
      if (result != {1'b1, 1'b0, address, 16'h0000}) begin
        all_ok = 1'b0;
        $display("  write result %h", result);
      end
      ring_access(1'b0, address, 16'h0, result);
      if (result != {1'b1, 1'b0, address, data}) begin
        all_ok = 1'b0;
        $display("  read result %h, expected data %h", result, data);
      end
    end
    check(all_ok, "RING writes and reads return done, address and data");
    ring_access(1'b0, 6'd40, 16'h0, result);
    check(result == {1'b1, 1'b1, 6'd40, 16'h0000}, "RING error bit from the node");

    // Measure the time from Update-DR to done
    shift_dr(24, {40'h0, 8'h05, 16'h1234}, out);
    update_time = $realtime;
    wait (dut.ring_done == 1'b1);
    done_time = $realtime;
    $display("  access completed %0.1f ns after Update-DR", done_time - update_time);
    check(done_time - update_time <= 4 * 2 * TCK_HALF + 4 * 2 * RING_HALF, "access within 4 tck and 4 ring_clk cycles");

    // A second Update-DR while the node stalls: the last one stands
    ring_hold = 1'b1;
    shift_dr(24, {40'h0, 8'h86, 16'hBEEF}, out);
    shift_dr(24, {40'h0, 8'h87, 16'hCAFE}, out);
    check(out[23] == 1'b0 && out[21:16] == 6'd6, "done stays low while the node stalls");
    wait_tck(10);
    ring_hold = 1'b0;
    wait_tck(20);
    shift_dr(24, 64'h0, out);
    check(out[23:0] == {1'b1, 1'b0, 6'd7, 16'h0000}, "the access of the last Update-DR is reported");
    check(ring_registers[7] == 16'hCAFE && ring_registers[6] == 16'hBEEF, "both stalled writes reach the node in order");

    // trst_n drops a pending access
    ring_hold = 1'b1;
    shift_dr(24, {40'h0, 8'h88, 16'h7777}, out);
    wait_tck(2);
    trst_n = 1'b0;
    wait_tck(2);
    trst_n = 1'b1;
    check(ring_request == 1'b0, "trst_n drops the request");
    ring_hold = 1'b0;
    wait_tck(10);
    check(ring_registers[8] != 16'h7777, "dropped access never reaches the node");
    go_idle();
    load_ir(IR_RING);
    ring_access(1'b0, 6'd7, 16'h0, result);
    check(result == {1'b1, 1'b0, 6'd7, 16'hCAFE}, "access after trst_n works");
    $display("RING done");
  endtask

  // Release trst_n with tms high in several phases of tck, then load SCAN
  // starting from the first rising edge
  task automatic test_trst_release();
    bit all_ok;
    real phases [8] = '{0.0, 2.0, 10.0, 20.0, 25.0, 30.0, 40.0, 47.0};
    logic [3:0] sequence_bits;
    all_ok = 1'b1;
    foreach (phases[p]) begin
      tms = 1'b1;
      @(posedge tck);
      trst_n = 1'b0;
      #1;
      if (tdo_en !== 1'b0 || dut.state_q !== 4'hF) begin
        all_ok = 1'b0;
      end
      repeat (3) @(posedge tck);
      #(phases[p]);
      trst_n = 1'b1;
      #1;
      tms = 1'b0;
      tdi = 1'b0;
      @(posedge tck);
      #1;
      move(1'b1);
      move(1'b1);
      move(1'b0);
      move(1'b0);
      step(1'b0, 1'b0, sequence_bits[0]);
      step(1'b0, 1'b0, sequence_bits[1]);
      step(1'b0, 1'b0, sequence_bits[2]);
      step(1'b1, 1'b1, sequence_bits[3]);
      move(1'b1);
      move(1'b0);
      if (test_mode !== 1'b1 || sequence_bits[3:0] != 4'b0101) begin
        all_ok = 1'b0;
        $display("  release at phase %0.1f ns: test_mode %b, captured %b", phases[p], test_mode, sequence_bits[3:0]);
      end
      load_ir(IR_BYPASS);
    end
    check(all_ok, "IR loads from the first edge after trst_n in every phase");
    $display("trst_n release done");
  endtask

  initial begin
    $display("dsb_tap_tb start, clk period %0.3f ns", 2.0 * CLK_HALF);
    trst_n = 1'b0;
    tms = 1'b1;
    #1;
    check(tdo_en == 1'b0, "tdo_en low in reset");
    #200;
    trst_n = 1'b1;
    @(posedge tck);
    test_state_walk();
    test_five_edge_reset();
    test_ir_and_bypass();
    test_scan();
    test_mbist();
    test_ring();
    test_trst_release();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $error("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
