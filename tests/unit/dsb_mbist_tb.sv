// Memory BIST unit testbench
`timescale 1ns / 1ps

module dsb_mbist_tb;

  // Half of the clk period: +period_ns, or 8.695 ns (115 MHz) when not
  // given
  function automatic real clk_half_period();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) return period_ns / 2.0;
    return 4.3475;
  endfunction
  real CLK_HALF = clk_half_period();

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic request = 1'b0;
  logic dp_stop;
  logic dp_quiet = 1'b0;
  logic bist_active;
  logic done;
  logic [15:0] pass;
  logic [15:0] bist_men;
  logic [15:0] bist_wen;
  logic [15:0] bist_ren;
  logic [15:0][8:0] bist_addr;
  logic [15:0][63:0] bist_din;
  logic [15:0][63:0] bist_bm;
  logic [15:0][63:0] capture_data;
  logic [15:0][63:0] macro_dout;

  int passed = 0;
  int failed = 0;

  always #(CLK_HALF) clk = ~clk;

  dsb_mbist dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .request      (request),
    .dp_stop      (dp_stop),
    .dp_quiet     (dp_quiet),
    .bist_active  (bist_active),
    .done         (done),
    .pass         (pass),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .capture_data (capture_data)
  );

  // Macros with the functional port idle, and a capture register for each
  // that takes A_DOUT in the cycle after a read
  logic [15:0] read_previous;

  for (genvar m = 0; m < 16; m++) begin : g_mem
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (1'b0),
      .A_WEN       (1'b0),
      .A_REN       (1'b0),
      .A_ADDR      (9'd0),
      .A_DIN       (64'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout[m]),
      .A_BM        (64'd0),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_active),
      .A_BIST_MEN  (bist_men[m]),
      .A_BIST_WEN  (bist_wen[m]),
      .A_BIST_REN  (bist_ren[m]),
      .A_BIST_ADDR (bist_addr[m]),
      .A_BIST_DIN  (bist_din[m]),
      .A_BIST_BM   (bist_bm[m])
    );

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_previous[m] <= 1'b0;
        capture_data[m] <= '0;
      end else begin
        read_previous[m] <= bist_active && bist_men[m] && bist_ren[m];
        if (read_previous[m]) begin
          capture_data[m] <= macro_dout[m];
        end
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL: %s", what);
    end
  endtask

  // Data path model: quiet a random time after the stop
  int quiet_delay = 6;
  int stop_cycles = 0;

  always @(posedge clk) begin
    if (!dp_stop) begin
      stop_cycles <= 0;
      dp_quiet <= 1'b0;
    end else begin
      stop_cycles <= stop_cycles + 1;
      dp_quiet <= stop_cycles >= quiet_delay;
    end
  end

  // Record the edges around every change of BIST-active. An access at an
  // edge is a BIST pin enable seen by the macro at that edge.
  int edge_count = 0;
  logic active_history [int];
  bit access_history [int];
  int quiet_run = 0;
  int rule_errors = 0;
  bit rules_apply = 1'b1;

  always @(posedge clk) begin
    active_history[edge_count] = bist_active;
    access_history[edge_count] = |bist_men;
    if (rules_apply && edge_count >= 3 && active_history[edge_count - 1] != active_history[edge_count - 2]) begin
      if (access_history[edge_count - 3] || access_history[edge_count - 2] || access_history[edge_count - 1]) begin
        rule_errors++;
        $error("macro accessed next to a BIST-active change at edge %0d", edge_count - 2);
      end
    end
    if (rules_apply && |bist_men && !bist_active) begin
      rule_errors++;
      $error("BIST pins active while BIST-active is low");
    end
    if (bist_active && !dp_stop) begin
      rule_errors++;
      $error("BIST-active high without dp_stop");
    end
    quiet_run = dp_quiet ? quiet_run + 1 : 0;
    edge_count++;
  end

  always @(posedge bist_active) begin
    if (rst_n && quiet_run < 4) begin
      rule_errors++;
      $error("BIST-active rose after only %0d quiet cycles", quiet_run);
    end
  end

  // Expected March C- sequence on macro 0's pins
  typedef struct packed {
    logic       write;
    logic [8:0] address;
    logic       data;
  } operation_t;

  operation_t expected_operations [$];
  operation_t seen_operations [$];

  always @(posedge clk) begin
    if (bist_men[0]) begin
      seen_operations.push_back('{write: bist_wen[0], address: bist_addr[0], data: bist_din[0][0]});
      if (bist_wen[0] == bist_ren[0] || bist_bm[0] != {64{1'b1}} || bist_din[0] != {64{bist_din[0][0]}}) begin
        rule_errors++;
        $error("malformed BIST operation");
      end
    end
  end

  function automatic void build_march();
    expected_operations.delete();
    for (int a = 0; a < 512; a++) begin
      expected_operations.push_back('{write: 1'b1, address: 9'(a), data: 1'b0});
    end
    for (int a = 0; a < 512; a++) begin
      expected_operations.push_back('{write: 1'b0, address: 9'(a), data: 1'b0});
      expected_operations.push_back('{write: 1'b1, address: 9'(a), data: 1'b1});
    end
    for (int a = 0; a < 512; a++) begin
      expected_operations.push_back('{write: 1'b0, address: 9'(a), data: 1'b1});
      expected_operations.push_back('{write: 1'b1, address: 9'(a), data: 1'b0});
    end
    for (int a = 511; a >= 0; a--) begin
      expected_operations.push_back('{write: 1'b0, address: 9'(a), data: 1'b0});
      expected_operations.push_back('{write: 1'b1, address: 9'(a), data: 1'b1});
    end
    for (int a = 511; a >= 0; a--) begin
      expected_operations.push_back('{write: 1'b0, address: 9'(a), data: 1'b1});
      expected_operations.push_back('{write: 1'b1, address: 9'(a), data: 1'b0});
    end
    for (int a = 0; a < 512; a++) begin
      expected_operations.push_back('{write: 1'b0, address: 9'(a), data: 1'b0});
    end
  endfunction

  function automatic bit same_operations();
    if (seen_operations.size() != expected_operations.size()) begin
      return 1'b0;
    end
    foreach (expected_operations[i]) begin
      if (seen_operations[i] != expected_operations[i]) begin
        $display("  operation %0d: seen %p, expected %p", i, seen_operations[i], expected_operations[i]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Run to done and return the cycles from BIST-active rising
  task automatic run_to_done(output int cycles);
    int count;
    seen_operations.delete();
    #(CLK_HALF * 0.6);
    request = 1'b1;
    @(posedge dp_stop);
    @(posedge bist_active);
    count = 0;
    while (!done && count < 8000) begin
      @(posedge clk);
      #0.1;
      count++;
    end
    cycles = count;
  endtask

  task automatic leave(output bit ok);
    int cycles;
    ok = 1'b1;
    #(CLK_HALF * 1.3);
    request = 1'b0;
    cycles = 0;
    while (dp_stop && cycles < 40) begin
      @(posedge clk);
      cycles++;
    end
    ok = !dp_stop && !bist_active && cycles < 20;
  endtask

  task automatic test_clean_run();
    int cycles;
    bit ok;
    quiet_delay = 9;
    run_to_done(cycles);
    $display("  BIST-active to done: %0d cycles", cycles);
    check(done && cycles < 5200, "done within 5,200 cycles of BIST-active rising");
    check(pass == 16'hFFFF, "clean run passes on all 16 macros");
    check(seen_operations.size() == 5120, $sformatf("5,120 operations on macro 0, %0d seen", seen_operations.size()));
    check(same_operations(), "operations follow March C-");
    leave(ok);
    check(ok, "exit drops BIST-active, then dp_stop");
    repeat (50) @(posedge clk);
    check(done && pass == 16'hFFFF, "done and pass hold after exit");
    $display("clean run done");
  endtask

  task automatic test_stuck_bit();
    int cycles;
    bit ok;
    quiet_delay = 0;
    force macro_dout[5][17] = 1'b1;
    run_to_done(cycles);
    check(done && pass == 16'hFFDF, $sformatf("stuck-at-1 bit fails macro 5 only, pass %h", pass));
    release macro_dout[5][17];
    leave(ok);
    check(ok, "exit after a failing run");
    $display("stuck bit done");
  endtask

  // Flip one bit of one word of macro 11 after up(w0) has written it
  task automatic test_corrupt_word();
    int cycles;
    bit ok;
    quiet_delay = 3;
    fork
      run_to_done(cycles);
      begin
        wait (dut.element_q == 3'd1);
        g_mem[11].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][40] = 1'b1;
      end
    join
    check(done && pass == 16'hF7FF, $sformatf("corrupted word fails macro 11 only, pass %h", pass));
    leave(ok);
    $display("corrupted word done");
  endtask

  task automatic test_abort();
    bit ok;
    int wait_cycles;
    quiet_delay = 2;

    // Leave in the middle of the run
    #(CLK_HALF * 0.6);
    request = 1'b1;
    @(posedge bist_active);
    check(done == 1'b0, "done clears when a run starts");
    repeat (1500) @(posedge clk);
    leave(ok);
    check(ok && !done, "abort in mid-run exits without done");

    // Leave before BIST-active rises
    quiet_delay = 30;
    #(CLK_HALF * 0.2);
    request = 1'b1;
    @(posedge dp_stop);
    repeat (10) @(posedge clk);
    leave(ok);
    check(ok, "request dropped during entry releases dp_stop");

    // Test mode holds BIST-active low. The access rules cannot hold when test
    // mode cuts a run, so they are not checked here.
    quiet_delay = 1;
    #(CLK_HALF * 0.9);
    request = 1'b1;
    @(posedge bist_active);
    repeat (700) @(posedge clk);
    #(CLK_HALF * 0.5);
    rules_apply = 1'b0;
    test_mode = 1'b1;
    #0.1;
    check(bist_active == 1'b0, "test mode clears BIST-active at once");
    request = 1'b0;
    wait_cycles = 0;
    while (dp_stop && wait_cycles < 40) begin
      @(posedge clk);
      wait_cycles++;
    end
    check(!dp_stop, "leaves BIST after test mode");
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    rules_apply = 1'b1;
    $display("abort done");
  endtask

  task automatic test_reset();
    int cycles;
    bit ok;
    quiet_delay = 4;
    run_to_done(cycles);
    check(pass == 16'hFFFF, "run before reset passes");
    #(CLK_HALF * 0.3);
    rst_n = 1'b0;
    #0.1;
    check(!done && !bist_active && !dp_stop, "rst_n clears done, BIST-active and dp_stop");
    check(pass == 16'hFFFF, "rst_n keeps the pass bits");
    request = 1'b0;
    repeat (4) @(posedge clk);
    #(CLK_HALF * 0.5);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    run_to_done(cycles);
    check(done && pass == 16'hFFFF && cycles < 5200, "run after reset passes");
    leave(ok);
    $display("reset done");
  endtask

  initial begin
    $display("dsb_mbist_tb start, clk period %0.3f ns", 2.0 * CLK_HALF);
    build_march();
    rst_n = 1'b0;
    #40;
    check(!bist_active && !dp_stop && !done, "reset state");
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    test_clean_run();
    test_stuck_bit();
    test_corrupt_word();
    test_abort();
    test_reset();
    check(rule_errors == 0, "no access next to a BIST-active change, entry and exit order kept");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $error("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
