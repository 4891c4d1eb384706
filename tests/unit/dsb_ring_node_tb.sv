// Register ring node unit testbench
`timescale 1ns / 1ps

module dsb_ring_node_tb;

  real ring_half = 20.0;
  // Half of the clk period: +period_ns, or 8.695 ns (115 MHz) when not
  // given; the other clock ratios at the end set their own
  function automatic real clk_half_period();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) return period_ns / 2.0;
    return 4.3475;
  endfunction
  real clk_half = clk_half_period();
  real tck_half = 25.0;

  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic ring_reset_pin;
  logic core_reset_pin;
  logic ring_rst_n;
  logic core_rst_n;

  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic tap_request = 1'b0;
  logic tap_write = 1'b0;
  logic [5:0] tap_address = 6'h00;
  logic [15:0] tap_wdata = 16'h0000;
  logic tap_ack;
  logic tap_error;
  logic [15:0] tap_rdata;
  logic [8:0][15:0] counter_values;
  logic [5:0] half_state;
  logic cfg_enable;
  logic [15:0] cfg_idle_limit;

  int passed = 0;
  int failed = 0;

  always #(ring_half) ring_clk = ~ring_clk;
  always #(clk_half) clk = ~clk;
  always #(tck_half) tck = ~tck;

  // Resets pass through the release synchronizers, as at the top
  dsb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_reset_pin),
    .test_mode (1'b0),
    .rst_n     (ring_rst_n)
  );

  dsb_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (core_reset_pin),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  dsb_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tap_request    (tap_request),
    .tap_write      (tap_write),
    .tap_address    (tap_address),
    .tap_wdata      (tap_wdata),
    .tap_ack        (tap_ack),
    .tap_error      (tap_error),
    .tap_rdata      (tap_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .counter_values (counter_values),
    .half_state     (half_state),
    .cfg_enable     (cfg_enable),
    .cfg_idle_limit (cfg_idle_limit)
  );

  // Core side: rising counters and slowly changing half states
  int unsigned state_timer;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counter_values <= '0;
      half_state <= '0;
      state_timer <= 0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        if ($urandom_range(0, 7) == 0) begin
          counter_values[i] <= counter_values[i] + 16'd1;
        end
      end
      state_timer <= state_timer + 1;
      if (state_timer % 400 == 399) begin
        half_state <= {3'($urandom_range(0, 4)), 3'($urandom_range(0, 4))};
      end
    end
  end

  // Record the core values seen at every ring edge
  int ring_cycle = 0;
  logic [8:0][15:0] counter_history [int];
  logic [5:0] state_history [int];

  always @(posedge ring_clk) begin
    counter_history[ring_cycle] = counter_values;
    state_history[ring_cycle] = half_state;
    ring_cycle++;
  end

  // Measure the loop period
  int last_loop_cycle = 0;
  int longest_loop = 0;

  always @(posedge dut.loop_request_q) begin
    if (ring_cycle - last_loop_cycle > longest_loop) begin
      longest_loop = ring_cycle - last_loop_cycle;
    end
    last_loop_cycle = ring_cycle;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL: %s", what);
    end
  endtask

  // Check the port rules at every ring edge
  logic last_ack = 1'b0;
  logic [16:0] last_tap_result;

  always @(posedge ring_clk) begin
    #0.5;
    if (!ring_rst_n && ring_out_frame) begin
      $error("ring_out_frame high while the node is in reset");
      failed++;
    end
    if (tap_ack && last_ack && {tap_error, tap_rdata} != last_tap_result) begin
      $error("TAP result changed while the acknowledge was high");
      failed++;
    end
    last_ack = tap_ack;
    last_tap_result = {tap_error, tap_rdata};
  end

  // Watch the core configuration for values the ring never held
  logic [15:0] legal_idle_limits [$];
  logic watch_config = 1'b1;

  always @(cfg_idle_limit) begin
    if (watch_config && core_rst_n !== 1'b0) begin
      bit found;
      found = 1'b0;
      foreach (legal_idle_limits[i]) begin
        if (legal_idle_limits[i] == cfg_idle_limit) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        $error("cfg_idle_limit took %h, never written", cfg_idle_limit);
        failed++;
      end
    end
  end

  // Send one frame and return the bytes forwarded for it
  typedef logic [7:0] frame_bytes_t [16];

  task automatic send_frame(input int length, input frame_bytes_t bytes, output frame_bytes_t returned, output int read_cycle);
    bit framing_ok;
    framing_ok = 1'b1;
    read_cycle = -1;
    for (int i = 0; i <= length; i++) begin
      @(posedge ring_clk);
      #1;
      if (i > 0) begin
        returned[i - 1] = ring_out_data;
        framing_ok &= ring_out_frame == 1'b1;
      end
      if (i == 3) begin
        read_cycle = ring_cycle - 1;
      end
      ring_in_frame = i < length;
      ring_in_data = (i < length) ? bytes[i] : 8'($urandom);
    end
    @(posedge ring_clk);
    #1;
    framing_ok &= ring_out_frame == 1'b0;
    if (!framing_ok) begin
      failed++;
      $error("forwarded frame has the wrong length");
    end
  endtask

  // Drive a frame without looking at the output
  task automatic drive_frame(input int length, input frame_bytes_t bytes);
    for (int i = 0; i <= length; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_frame = i < length;
      ring_in_data = (i < length) ? bytes[i] : 8'h00;
    end
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [15:0] data, output logic [7:0] status);
    frame_bytes_t bytes;
    frame_bytes_t returned;
    int read_cycle;
    bytes[0] = 8'h00;
    bytes[1] = {2'b10, address};
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    bytes[4] = 8'h00;
    send_frame(5, bytes, returned, read_cycle);
    status = returned[4];
    if (returned[0] != 8'hFF || returned[1] != bytes[1] || returned[2] != bytes[2] || returned[3] != bytes[3]) begin
      failed++;
      $error("write frame forwarded wrongly");
    end
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [15:0] data, output logic [7:0] status, output int read_cycle);
    frame_bytes_t bytes;
    frame_bytes_t returned;
    bytes[0] = 8'h00;
    bytes[1] = {2'b00, address};
    bytes[2] = 8'($urandom);
    bytes[3] = 8'($urandom);
    bytes[4] = 8'h00;
    send_frame(5, bytes, returned, read_cycle);
    data = {returned[2], returned[3]};
    status = returned[4];
    if (returned[0] != 8'hFF || returned[1] != bytes[1]) begin
      failed++;
      $error("read frame forwarded wrongly");
    end
  endtask

  // Four-phase TAP access from the tck side
  logic [1:0] tap_ack_stages = 2'b00;

  always @(posedge tck) begin
    tap_ack_stages <= {tap_ack_stages[0], tap_ack};
  end

  task automatic tap_access(input logic write, input logic [5:0] address, input logic [15:0] data, output logic [15:0] rdata, output logic error);
    @(posedge tck);
    #1;
    tap_write = write;
    tap_address = address;
    tap_wdata = data;
    tap_request = 1'b1;
    while (!tap_ack_stages[1]) begin
      @(posedge tck);
    end
    #1;
    rdata = tap_rdata;
    error = tap_error;
    tap_request = 1'b0;
    while (tap_ack_stages[1]) begin
      @(posedge tck);
    end
  endtask

  function automatic bit counter_fresh(input int cycle, input int index, input logic [15:0] value, input int window);
    int first;
    first = (cycle - window < 0) ? 0 : cycle - window;
    return value >= counter_history[first][index] && value <= counter_history[cycle][index];
  endfunction

  function automatic bit state_fresh(input int cycle, input logic [5:0] value, input int window);
    for (int c = cycle - window; c <= cycle; c++) begin
      if (c >= 0 && state_history[c] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Count ring edges until the core configuration matches
  task automatic wait_config(input logic enable, input logic [15:0] idle_limit, input int limit, output int cycles);
    cycles = 0;
    while ((cfg_enable !== enable || cfg_idle_limit !== idle_limit) && cycles < 200) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (cycles > limit) begin
      $display("  configuration took %0d ring_clk cycles", cycles);
    end
  endtask

  task automatic test_reset_values();
    logic [15:0] data;
    logic [7:0] status;
    int read_cycle;
    check(cfg_enable == 1'b1 && cfg_idle_limit == 16'h0100, "core configuration reset values");
    ring_read(6'h00, data, status, read_cycle);
    check(data == 16'h05B1 && status == 8'h01, "ID reads 05B1, served, no error");
    ring_read(6'h01, data, status, read_cycle);
    check(data == 16'h0001 && status == 8'h01, "CONTROL resets to 0001");
    ring_read(6'h02, data, status, read_cycle);
    check(data == 16'h0100 && status == 8'h01, "IDLE_LIMIT resets to 0100");
    ring_read(6'h04, data, status, read_cycle);
    check(data == 16'h0000 && status == 8'h01, "SCRATCH resets to 0000");
    $display("reset values done");
  endtask

  task automatic test_hop_counts();
    frame_bytes_t bytes;
    frame_bytes_t returned;
    int read_cycle;
    logic [15:0] data;
    logic [7:0] status;
    foreach (bytes[i]) begin
      bytes[i] = 8'($urandom);
    end

    // Pass frames with hop counts 1 and 255, a write to SCRATCH among them
    for (int hop = 1; hop <= 255; hop += 254) begin
      bytes[0] = 8'(hop);
      bytes[1] = 8'h84;
      bytes[4] = 8'hFC;
      send_frame(5, bytes, returned, read_cycle);
      check(returned[0] == 8'(hop - 1) && returned[1] == bytes[1] && returned[2] == bytes[2] && returned[3] == bytes[3] && returned[4] == bytes[4], $sformatf("hop count %0d passed on unserved", hop));
    end
    ring_read(6'h04, data, status, read_cycle);
    check(data == 16'h0000, "frames for other nodes do not write");

    // Serve hop 0 and keep the upper status bits
    bytes[0] = 8'h00;
    bytes[1] = 8'h00;
    bytes[4] = 8'hA6;
    send_frame(5, bytes, returned, read_cycle);
    check(returned[0] == 8'hFF && {returned[2], returned[3]} == 16'h05B1 && returned[4] == 8'hA7, "hop count 0 served, status bits 7 to 1 passed on");
    $display("hop counts done");
  endtask

  task automatic test_registers();
    logic [15:0] data;
    logic [15:0] value;
    logic [7:0] status;
    int read_cycle;
    int cycles;
    bit all_fresh;
    logic [5:0] known_read_only [11] = '{6'h00, 6'h03, 6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17, 6'h18};
    logic [5:0] unknown [6] = '{6'h05, 6'h0F, 6'h19, 6'h1F, 6'h20, 6'h3F};

    // Writable registers
    for (int i = 0; i < 8; i++) begin
      value = 16'($urandom);
      legal_idle_limits.push_back(value);
      ring_write(6'h02, value, status);
      check(status == 8'h01, "IDLE_LIMIT write served");
      ring_read(6'h02, data, status, read_cycle);
      check(data == value, "IDLE_LIMIT reads back");
      wait_config(cfg_enable, value, 16, cycles);
      check(cycles <= 16, "IDLE_LIMIT reaches the core within 16 ring_clk cycles");
      value = 16'($urandom);
      ring_write(6'h04, value, status);
      ring_read(6'h04, data, status, read_cycle);
      check(data == value && status == 8'h01, "SCRATCH reads back");
    end
    ring_write(6'h01, 16'hFFFE, status);
    ring_read(6'h01, data, status, read_cycle);
    check(data == 16'h0000, "CONTROL.ENABLE cleared, other bits read 0");
    wait_config(1'b0, cfg_idle_limit, 16, cycles);
    check(cycles <= 16, "ENABLE reaches the core within 16 ring_clk cycles");
    ring_write(6'h01, 16'hFFFF, status);
    ring_read(6'h01, data, status, read_cycle);
    check(data == 16'h0001, "CONTROL.ENABLE set, other bits read 0");
    wait_config(1'b1, cfg_idle_limit, 16, cycles);
    check(cycles <= 16, "ENABLE set reaches the core within 16 ring_clk cycles");

    // Read-only and unknown addresses
    foreach (known_read_only[i]) begin
      logic [15:0] earlier;
      ring_read(known_read_only[i], earlier, status, read_cycle);
      ring_write(known_read_only[i], ~earlier, status);
      check(status == 8'h03, $sformatf("write to read-only %h flags an error", known_read_only[i]));
    end
    ring_write(6'h00, 16'h1234, status);
    ring_read(6'h00, data, status, read_cycle);
    check(data == 16'h05B1, "ID unchanged by a write");
    foreach (unknown[i]) begin
      ring_read(unknown[i], data, status, read_cycle);
      check(data == 16'h0000 && status == 8'h03, $sformatf("read of unknown %h returns 0 with error", unknown[i]));
      ring_write(unknown[i], 16'hFFFF, status);
      check(status == 8'h03, $sformatf("write to unknown %h flags an error", unknown[i]));
    end

    // Counter and status copies at most 16 ring_clk cycles old
    all_fresh = 1'b1;
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 9; i++) begin
        ring_read(6'(6'h10 + i), data, status, read_cycle);
        if (!counter_fresh(read_cycle, i, data, 16) || status != 8'h01) begin
          all_fresh = 1'b0;
          $display("  counter %0d read %h at cycle %0d, history %h..%h", i, data, read_cycle, counter_history[read_cycle - 16][i], counter_history[read_cycle][i]);
        end
      end
      ring_read(6'h03, data, status, read_cycle);
      if (!state_fresh(read_cycle, {data[6:4], data[2:0]}, 16) || data[15:7] != 0 || data[3] != 0) begin
        all_fresh = 1'b0;
        $display("  STATUS read %h at cycle %0d", data, read_cycle);
      end
    end
    check(all_fresh, "counters and STATUS read at most 16 ring_clk cycles old");
    check(counter_history[ring_cycle - 1][0] > 16'd20, "counters moved during the test");
    $display("  longest loop period %0d ring_clk cycles", longest_loop);
    check(longest_loop <= 16, "loop repeats at least once in 16 ring_clk cycles");
    $display("registers done");
  endtask

  task automatic test_frame_lengths();
    frame_bytes_t bytes;
    frame_bytes_t returned;
    int read_cycle;
    logic [15:0] data;
    logic [7:0] status;
    ring_write(6'h04, 16'h0000, status);

    // Short write frames are passed on and change nothing
    for (int length = 1; length <= 4; length++) begin
      bytes[0] = 8'h00;
      bytes[1] = 8'h84;
      bytes[2] = 8'h12;
      bytes[3] = 8'h34;
      send_frame(length, bytes, returned, read_cycle);
      check(returned[0] == 8'hFF, $sformatf("short frame of %0d bytes forwarded", length));
      for (int i = 1; i < length; i++) begin
        check(returned[i] == bytes[i], $sformatf("short frame of %0d bytes, byte %0d unchanged", length, i));
      end
      ring_read(6'h04, data, status, read_cycle);
      check(data == 16'h0000, $sformatf("short frame of %0d bytes writes nothing", length));
    end

    // Long frames are served, and bytes after the fifth pass unchanged
    bytes[0] = 8'h00;
    bytes[1] = 8'h84;
    bytes[2] = 8'hAB;
    bytes[3] = 8'hCD;
    bytes[4] = 8'h00;
    for (int i = 5; i < 12; i++) begin
      bytes[i] = 8'($urandom);
    end
    send_frame(12, bytes, returned, read_cycle);
    check(returned[4] == 8'h01, "long write frame served");
    for (int i = 5; i < 12; i++) begin
      check(returned[i] == bytes[i], $sformatf("long frame byte %0d unchanged", i));
    end
    ring_read(6'h04, data, status, read_cycle);
    check(data == 16'hABCD, "long frame wrote SCRATCH");
    bytes[1] = 8'h04;
    send_frame(7, bytes, returned, read_cycle);
    check({returned[2], returned[3]} == 16'hABCD && returned[4] == 8'h01 && returned[5] == bytes[5] && returned[6] == bytes[6], "long read frame served");

    // Back-to-back frames with a single idle cycle
    ring_write(6'h04, 16'h1111, status);
    ring_write(6'h04, 16'h2222, status);
    ring_read(6'h04, data, status, read_cycle);
    check(data == 16'h2222, "back-to-back frames");
    $display("frame lengths done");
  endtask

  task automatic test_tap_access();
    logic [15:0] data;
    logic error;
    logic [7:0] status;
    int read_cycle;
    int collisions;
    bit order_ok;

    // Every register through the TAP
    tap_access(1'b0, 6'h00, 16'h0, data, error);
    check(data == 16'h05B1 && !error, "TAP reads ID");
    tap_access(1'b1, 6'h04, 16'h9876, data, error);
    check(data == 16'h0000 && !error, "TAP write returns 0 and no error");
    ring_read(6'h04, data, status, read_cycle);
    check(data == 16'h9876, "TAP write seen by the ring");
    legal_idle_limits.push_back(16'h0321);
    tap_access(1'b1, 6'h02, 16'h0321, data, error);
    tap_access(1'b0, 6'h02, 16'h0, data, error);
    check(data == 16'h0321 && !error, "TAP writes and reads IDLE_LIMIT");
    tap_access(1'b1, 6'h01, 16'h0000, data, error);
    tap_access(1'b0, 6'h01, 16'h0, data, error);
    check(data == 16'h0000 && !error, "TAP writes and reads CONTROL");
    tap_access(1'b1, 6'h01, 16'h0001, data, error);
    tap_access(1'b0, 6'h03, 16'h0, data, error);
    check(!error && data[15:7] == 0, "TAP reads STATUS");
    for (int i = 0; i < 9; i++) begin
      tap_access(1'b0, 6'(6'h10 + i), 16'h0, data, error);
      check(!error && data <= counter_history[ring_cycle - 1][i], $sformatf("TAP reads counter %0d", i));
    end
    tap_access(1'b1, 6'h10, 16'h0, data, error);
    check(error, "TAP write to a counter flags an error");
    tap_access(1'b0, 6'h2A, 16'h0, data, error);
    check(error && data == 16'h0000, "TAP read of an unknown address flags an error");

    // Meet a frame write in the same ring cycle: frame first, TAP value stands
    collisions = 0;
    order_ok = 1'b1;
    for (int offset = 0; offset < 10; offset++) begin
      int frame_write_cycle;
      int tap_cycle;
      frame_write_cycle = -1;
      tap_cycle = -1;
      fork
        begin
          ring_write(6'h04, 16'h1000 + 16'(offset), status);
        end
        begin
          repeat (offset) @(posedge ring_clk);
          #2;
          tap_write = 1'b1;
          tap_address = 6'h04;
          tap_wdata = 16'hA000 + 16'(offset);
          tap_request = 1'b1;
          wait (tap_ack == 1'b1);
          @(posedge ring_clk);
          #2;
          tap_request = 1'b0;
          wait (tap_ack == 1'b0);
        end
        begin
          repeat (16) begin
            @(posedge ring_clk);
            #1.5;
            if (dut.tap_request_sync && !dut.tap_ack_q && dut.frame_access) begin
              collisions++;
            end
            if (dut.frame_write) begin
              frame_write_cycle = ring_cycle;
            end
            if (dut.tap_go) begin
              tap_cycle = ring_cycle;
            end
          end
        end
      join
      ring_read(6'h04, data, status, read_cycle);
      if (tap_cycle == frame_write_cycle || data != ((tap_cycle > frame_write_cycle) ? 16'hA000 + 16'(offset) : 16'h1000 + 16'(offset))) begin
        order_ok = 1'b0;
        $display("  offset %0d: frame write cycle %0d, TAP cycle %0d, SCRATCH %h", offset, frame_write_cycle, tap_cycle, data);
      end
    end
    check(order_ok, "frame and TAP writes apply in cycle order, frame first in a shared cycle");
    check(collisions > 0, "a TAP access met a frame access in one cycle");
    $display("  %0d TAP accesses met a frame access", collisions);
    $display("TAP access done");
  endtask

  // Reset the ring node alone at many points of the loop and of a frame
  task automatic test_ring_reset(input bit check_bound);
    logic [15:0] data;
    logic [7:0] status;
    int read_cycle;
    int cycles;
    bit all_ok;
    frame_bytes_t bytes;
    frame_bytes_t returned;
    logic [15:0] idle_value;
    all_ok = 1'b1;
    for (int offset = 0; offset < 12; offset++) begin
      idle_value = 16'h1234 + 16'(offset);
      legal_idle_limits.push_back(idle_value);
      ring_write(6'h02, idle_value, status);
      ring_write(6'h01, 16'h0000, status);
      ring_write(6'h04, 16'h5555, status);
      wait_config(1'b0, idle_value, 64, cycles);

      // Cut a write frame and a loop transfer
      @(posedge dut.loop_request_q);
      wait_ring(offset % 6);
      #(ring_half * 0.37 * (offset % 3));
      fork
        begin
          bytes[0] = 8'h00;
          bytes[1] = 8'h84;
          bytes[2] = 8'h77;
          bytes[3] = 8'h77;
          bytes[4] = 8'h00;
          drive_frame(5, bytes);
        end
        begin
          wait_ring(1 + offset % 4);
          #3;
          ring_reset_pin = 1'b0;
          wait_ring(4);
          #(ring_half * 0.5);
          if (!(cfg_enable === 1'b0 && cfg_idle_limit === idle_value) && !(cfg_enable === 1'b1 && cfg_idle_limit === 16'h0100)) begin
            all_ok = 1'b0;
            $display("  offset %0d: core configuration %b %h during ring reset", offset, cfg_enable, cfg_idle_limit);
          end
          ring_reset_pin = 1'b1;
        end
      join

      // Read SCRATCH with byte 0 taken at the first edge out of reset
      @(posedge ring_rst_n);
      #1;
      ring_in_frame = 1'b1;
      ring_in_data = 8'h00;
      @(posedge ring_clk);
      #1;
      ring_in_data = 8'h04;
      @(posedge ring_clk);
      #1;
      ring_in_data = 8'h00;
      @(posedge ring_clk);
      #1;
      data[15:8] = ring_out_data;
      @(posedge ring_clk);
      #1;
      data[7:0] = ring_out_data;
      @(posedge ring_clk);
      #1;
      status = ring_out_data;
      ring_in_frame = 1'b0;
      if (data != 16'h0000 || status != 8'h01) begin
        all_ok = 1'b0;
        $display("  offset %0d: first read after reset gave %h status %h", offset, data, status);
      end
      wait_config(1'b1, 16'h0100, 16, cycles);
      if (check_bound ? cycles > 12 : cycles >= 200) begin
        all_ok = 1'b0;
        $display("  offset %0d: reset values reached the core after %0d cycles", offset, cycles);
      end
    end
    check(all_ok, "ring reset alone: registers reset, first access served, core takes reset values");

    // A TAP access pending over a ring reset completes after it
    ring_reset_pin = 1'b0;
    #(ring_half * 8);
    fork
      begin
        logic error;
        tap_access(1'b1, 6'h04, 16'h4321, data, error);
      end
      begin
        #(ring_half * 12);
        ring_reset_pin = 1'b1;
      end
    join
    ring_read(6'h04, data, status, read_cycle);
    check(data == 16'h4321, "TAP access pending over a ring reset completes after it");
    $display("ring reset done");
  endtask

  // Reset the core alone at many points of the loop
  task automatic test_core_reset(input bit check_bound);
    logic [15:0] data;
    logic [15:0] before_value;
    logic [7:0] status;
    int read_cycle;
    int cycles;
    int release_cycle;
    bit all_ok;
    real step;
    step = clk_half * 2.0 * 1.37;
    all_ok = 1'b1;
    legal_idle_limits.push_back(16'h2345);
    ring_write(6'h02, 16'h2345, status);
    ring_write(6'h01, 16'h0000, status);
    wait_config(1'b0, 16'h2345, 64, cycles);
    for (int offset = 0; offset < 24; offset++) begin
      wait_ring(40);
      ring_read(6'h10, before_value, status, read_cycle);
      @(posedge dut.loop_request_q);
      #(step * offset);
      core_reset_pin = 1'b0;
      #0.1;
      if (cfg_enable !== 1'b1 || cfg_idle_limit !== 16'h0100) begin
        all_ok = 1'b0;
        $display("  offset %0d: configuration not at reset values in core reset", offset);
      end
      #(clk_half * 8);

      // Read a copy during every second reset, keep the others at the minimum length
      if (offset % 2 == 0) begin
        ring_read(6'h10, data, status, read_cycle);
        if (data < before_value) begin
          all_ok = 1'b0;
          $display("  offset %0d: counter copy %h during core reset, %h before", offset, data, before_value);
        end
      end
      core_reset_pin = 1'b1;
      @(posedge core_rst_n);
      release_cycle = ring_cycle;
      wait_config(1'b0, 16'h2345, 16, cycles);
      if (check_bound ? cycles > 16 : cycles >= 200) begin
        all_ok = 1'b0;
        $display("  offset %0d: configuration back after %0d cycles", offset, cycles);
      end
      wait_ring(16 - (ring_cycle - release_cycle) > 0 ? 16 - (ring_cycle - release_cycle) : 0);
      ring_read(6'h10, data, status, read_cycle);
      if (check_bound && !counter_fresh(read_cycle, 0, data, 16)) begin
        all_ok = 1'b0;
        $display("  offset %0d: counter read %h after core reset", offset, data);
      end
    end
    check(all_ok, "core reset alone: reset values in the core, copies kept, current again after release");
    ring_write(6'h01, 16'h0001, status);
    $display("core reset done");
  endtask

  task automatic test_both_resets();
    logic [15:0] data;
    logic [7:0] status;
    int read_cycle;
    int cycles;
    ring_write(6'h04, 16'h6666, status);
    #(ring_half * 3.3);
    ring_reset_pin = 1'b0;
    core_reset_pin = 1'b0;
    #(ring_half * 8);
    ring_reset_pin = 1'b1;
    core_reset_pin = 1'b1;
    @(posedge ring_rst_n);
    ring_read(6'h04, data, status, read_cycle);
    check(data == 16'h0000, "both resets clear SCRATCH");
    wait_config(1'b1, 16'h0100, 16, cycles);
    check(cycles <= 16, "both resets leave the reset configuration");
    wait_ring(20);
    ring_read(6'h10, data, status, read_cycle);
    check(counter_fresh(read_cycle, 0, data, 16), "counters current after both resets");
    $display("both resets done");
  endtask

  initial begin
    $display("dsb_ring_node_tb start, clk period %0.3f ns", 2.0 * clk_half);
    legal_idle_limits.push_back(16'h0100);
    ring_reset_pin = 1'b0;
    core_reset_pin = 1'b0;
    #200;
    ring_reset_pin = 1'b1;
    core_reset_pin = 1'b1;
    wait_ring(8);
    test_reset_values();
    test_hop_counts();
    test_registers();
    test_frame_lengths();
    test_tap_access();
    test_ring_reset(1'b1);
    test_core_reset(1'b1);
    test_both_resets();

    // Other clock ratios, where only the outcome is checked
    $display("clk 57.8 MHz, ring_clk 21.5 MHz");
    clk_half = 8.65;
    ring_half = 23.3;
    test_ring_reset(1'b0);
    test_core_reset(1'b0);
    $display("clk 16.3 MHz, ring_clk 26.2 MHz");
    clk_half = 30.7;
    ring_half = 19.1;
    test_ring_reset(1'b0);
    test_core_reset(1'b0);
    test_tap_access();
    $display("clk 238 MHz, ring_clk 24.0 MHz");
    clk_half = 2.1;
    ring_half = 20.83;
    test_ring_reset(1'b1);
    test_core_reset(1'b1);
    test_both_resets();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $error("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
