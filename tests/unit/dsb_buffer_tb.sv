// Buffer unit testbench
`timescale 1ns/1ps

module dsb_buffer_tb;

  // Returns are registered at the fourth edge after the taking edge, so the
  // bench sees them at the fifth
  localparam int RETURN_EDGES = 5;
  localparam int RANDOM_CYCLES = 20000;
  localparam int RETURN_SLOTS = 8;

  typedef enum int {
    MODE_QUIET,
    MODE_FILL,
    MODE_RANDOM,
    MODE_GATED,
    MODE_SWEEP
  } mode_t;

  typedef struct packed {
    logic        valid;
    logic        half;
    logic [5:0]  row;
    logic [5:0]  word;
    logic [63:0] data;
    logic [7:0]  mask;
  } request_t;

  typedef struct {
    int          due;
    logic [63:0] data;
    logic [7:0]  known;
    bit          check;
  } return_t;

  logic clk;
  logic rst_n;
  logic test_enable;
  logic scan_en;
  logic stop;
  logic bist_active;
  logic idle;

  request_t write_request [3];
  request_t read_request [3];
  logic     write_ready [3];
  logic     read_ready [3];
  logic     return_valid [3];
  logic [63:0] return_data [3];

  logic [15:0]       bist_men;
  logic [15:0]       bist_wen;
  logic [15:0]       bist_ren;
  logic [15:0][8:0]  bist_addr;
  logic [15:0][63:0] bist_din;
  logic [15:0][63:0] bist_bm;
  logic [15:0][63:0] capture_data;

  dsb_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .scan_en        (scan_en),
    .stop           (stop),
    .bist_active    (bist_active),
    .idle           (idle),
    .ing_wr_valid   (write_request[0].valid),
    .ing_wr_ready   (write_ready[0]),
    .ing_wr_half    (write_request[0].half),
    .ing_wr_row     (write_request[0].row),
    .ing_wr_word    (write_request[0].word),
    .ing_wr_data    (write_request[0].data),
    .c1_wr_valid    (write_request[1].valid),
    .c1_wr_ready    (write_ready[1]),
    .c1_wr_half     (write_request[1].half),
    .c1_wr_row      (write_request[1].row),
    .c1_wr_word     (write_request[1].word),
    .c1_wr_data     (write_request[1].data),
    .c1_wr_mask     (write_request[1].mask),
    .c2_wr_valid    (write_request[2].valid),
    .c2_wr_ready    (write_ready[2]),
    .c2_wr_half     (write_request[2].half),
    .c2_wr_row      (write_request[2].row),
    .c2_wr_word     (write_request[2].word),
    .c2_wr_data     (write_request[2].data),
    .c2_wr_mask     (write_request[2].mask),
    .c1_rd_valid    (read_request[0].valid),
    .c1_rd_ready    (read_ready[0]),
    .c1_rd_half     (read_request[0].half),
    .c1_rd_row      (read_request[0].row),
    .c1_rd_word     (read_request[0].word),
    .c1_rdata_valid (return_valid[0]),
    .c1_rdata       (return_data[0]),
    .c2_rd_valid    (read_request[1].valid),
    .c2_rd_ready    (read_ready[1]),
    .c2_rd_half     (read_request[1].half),
    .c2_rd_row      (read_request[1].row),
    .c2_rd_word     (read_request[1].word),
    .c2_rdata_valid (return_valid[1]),
    .c2_rdata       (return_data[1]),
    .st_rd_valid    (read_request[2].valid),
    .st_rd_ready    (read_ready[2]),
    .st_rd_half     (read_request[2].half),
    .st_rd_row      (read_request[2].row),
    .st_rd_word     (read_request[2].word),
    .st_rdata_valid (return_valid[2]),
    .st_rdata       (return_data[2]),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .capture_data   (capture_data)
  );

  // Probe the functional enable at every macro pin
  logic [15:0] macro_enable_seen;

  logic [15:0] bist_enable_seen;

  for (genvar m = 0; m < 16; m++) begin : g_probe
    assign macro_enable_seen[m] = dut.g_macro[m].u_sram.u_macro.A_MEN;
    assign bist_enable_seen[m] = dut.g_macro[m].u_sram.u_macro.A_BIST_MEN;
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Reference memory, by macro and address, with known bytes
  logic [63:0] memory [16][512];
  logic [7:0]  known [16][512];

  // Bench state
  mode_t   mode;
  bit      bist_traffic;
  bit      shift_noise;
  int      cycle;
  int      passed;
  int      failed;
  int      last_read_edge;
  int      last_write_edge;
  int      fill_index;
  int      sweep_index;
  int      sweep_returned;
  // Returns in flight, a ring per requester. Verilator 5.046 pushes to the
  // wrong queue of an array of queues indexed by a loop variable, so the
  // bench keeps fixed rings instead.
  return_t returns [3][RETURN_SLOTS];
  int      return_head [3];
  int      return_count [3];
  logic [63:0] bist_expected [16][4];
  bit      bist_check [16][4];
  int      stop_left;

  // Coverage of the rules
  int conflicts_seen;
  int priority_losses;
  int stop_refusals;
  int masked_writes;
  int bist_reads_checked;
  int gated_takes;
  int returns_checked;

  function automatic int macro_of(request_t request);
    return int'(request.half) * 8 + int'(request.row[2:0]);
  endfunction

  function automatic int address_of(request_t request);
    return int'({request.row[5:3], request.word});
  endfunction

  function automatic logic [63:0] expand(logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  function automatic request_t random_request(bit is_write, int index);
    request_t request;
    request.valid = 1'b1;
    request.half = 1'($urandom_range(0, 1));
    request.row = 6'($urandom_range(0, 63));
    request.word = 6'($urandom_range(0, 63));
    request.data = random_word();
    request.mask = (is_write && index == 0) ? 8'hFF : 8'($urandom());
    return request;
  endfunction

  // Model the arbitration, check it and update the reference each cycle
  always @(posedge clk) begin
    bit       write_expected [3];
    bit       read_expected [3];
    int       write_macro [2];
    bit       write_owner [2];
    bit       read_owner [2];
    bit       any_read;
    bit       any_write;
    bit       keep;
    request_t next_write [3];
    request_t next_read [3];
    bit       idle_expected;
    bit       gated;

    if (rst_n) begin
      cycle++;

      // Expect the writes of each half in priority order
      write_owner = '{0, 0};
      write_macro = '{-1, -1};
      for (int i = 0; i < 3; i++) begin
        write_expected[i] = 1'b0;
        if (write_request[i].valid && !stop && !write_owner[write_request[i].half]) begin
          write_expected[i] = 1'b1;
          write_owner[write_request[i].half] = 1'b1;
          write_macro[write_request[i].half] = macro_of(write_request[i]);
        end else if (write_request[i].valid && !stop) begin
          priority_losses++;
        end
      end

      // Expect the reads of each half in priority order, less those on the written macro
      read_owner = '{0, 0};
      for (int i = 0; i < 3; i++) begin
        read_expected[i] = 1'b0;
        if (read_request[i].valid && !stop) begin
          if (macro_of(read_request[i]) == write_macro[read_request[i].half]) begin
            conflicts_seen++;
          end else if (read_owner[read_request[i].half]) begin
            priority_losses++;
          end else begin
            read_expected[i] = 1'b1;
            read_owner[read_request[i].half] = 1'b1;
          end
        end
      end

      // Compare the ready of every valid request
      for (int i = 0; i < 3; i++) begin
        if (write_request[i].valid) begin
          check(write_ready[i] === write_expected[i], $sformatf("write %0d ready %b, expected %b", i, write_ready[i], write_expected[i]));
          if (stop) begin
            stop_refusals++;
          end
        end
        if (read_request[i].valid) begin
          check(read_ready[i] === read_expected[i], $sformatf("read %0d ready %b, expected %b", i, read_ready[i], read_expected[i]));
          if (stop) begin
            stop_refusals++;
          end
        end
      end

      // Check returns due now
      for (int i = 0; i < 3; i++) begin
        if (return_count[i] > 0 && returns[i][return_head[i]].due == cycle) begin
          return_t expected;
          expected = returns[i][return_head[i]];
          return_head[i] = (return_head[i] + 1) % RETURN_SLOTS;
          return_count[i]--;
          check(return_valid[i] === 1'b1, $sformatf("read %0d return missing", i));
          if (expected.check) begin
            logic [63:0] known_bits;
            known_bits = expand(expected.known);
            check(((return_data[i] ^ expected.data) & known_bits) === 64'd0,
                  $sformatf("read %0d data %h, expected %h", i, return_data[i], expected.data));
            returns_checked++;
          end
          if (mode == MODE_SWEEP && i == 2) begin
            sweep_returned++;
          end
        end else begin
          check(return_valid[i] === 1'b0, $sformatf("read %0d returned unexpectedly", i));
        end
      end

      // Check idle against the takes of the last cycles
      idle_expected = !(cycle - last_read_edge <= RETURN_EDGES) && !(cycle - last_write_edge <= 1);
      check(idle === idle_expected, $sformatf("idle %b, expected %b", idle, idle_expected));

      // Check the functional enable gating
      if (scan_en || bist_active) begin
        check(macro_enable_seen === 16'd0, $sformatf("A_MEN %h while gated", macro_enable_seen));
      end
      if (scan_en) begin
        check(bist_enable_seen === 16'd0, $sformatf("A_BIST_MEN %h during shift", bist_enable_seen));
      end

      // Check BIST captures
      for (int m = 0; m < 16; m++) begin
        if (bist_check[m][cycle % 4]) begin
          check(capture_data[m] === bist_expected[m][cycle % 4],
                $sformatf("macro %0d BIST capture %h, expected %h", m, capture_data[m], bist_expected[m][cycle % 4]));
          bist_check[m][cycle % 4] = 0;
          bist_reads_checked++;
        end
      end

      // Take reads before writes, since a same-cycle write never meets the read
      gated = scan_en || bist_active;
      any_read = 0;
      for (int i = 0; i < 3; i++) begin
        if (read_request[i].valid && read_ready[i]) begin
          return_t entry;
          int macro;
          int address;
          macro = macro_of(read_request[i]);
          address = address_of(read_request[i]);
          entry.due = cycle + RETURN_EDGES;
          entry.data = memory[macro][address];
          entry.known = known[macro][address];
          entry.check = !gated;
          check(return_count[i] < RETURN_SLOTS, $sformatf("read %0d has more than %0d returns in flight", i, RETURN_SLOTS));
          returns[i][(return_head[i] + return_count[i]) % RETURN_SLOTS] = entry;
          return_count[i]++;
          any_read = 1;
          if (gated) begin
            gated_takes++;
          end
        end
      end
      if (any_read) begin
        last_read_edge = cycle;
      end

      any_write = 0;
      for (int i = 0; i < 3; i++) begin
        if (write_request[i].valid && write_ready[i]) begin
          int macro;
          int address;
          logic [63:0] bits;
          macro = macro_of(write_request[i]);
          address = address_of(write_request[i]);
          bits = expand(write_request[i].mask);
          any_write = 1;
          if (!gated) begin
            memory[macro][address] = (memory[macro][address] & ~bits) | (write_request[i].data & bits);
            known[macro][address] = known[macro][address] | write_request[i].mask;
            if (write_request[i].mask != 8'hFF) begin
              masked_writes++;
            end
          end else begin
            gated_takes++;
          end
          if (mode == MODE_FILL) begin
            fill_index++;
          end
        end
      end
      if (any_write) begin
        last_write_edge = cycle;
      end

      // Next requests
      for (int i = 0; i < 3; i++) begin
        next_write[i] = write_request[i];
        next_read[i] = read_request[i];
        if (write_request[i].valid && write_ready[i]) begin
          next_write[i].valid = 1'b0;
        end
        if (read_request[i].valid && read_ready[i]) begin
          next_read[i].valid = 1'b0;
          if (mode == MODE_SWEEP && i == 2) begin
            sweep_index++;
          end
        end
      end

      case (mode)
        MODE_FILL: begin
          if (!next_write[0].valid && fill_index < 8192) begin
            next_write[0] = random_request(1, 0);
            next_write[0].half = 1'(fill_index / 4096);
            next_write[0].row = 6'((fill_index / 64) % 64);
            next_write[0].word = 6'(fill_index % 64);
          end
        end
        MODE_SWEEP: begin
          if (!next_read[2].valid && sweep_index < 8192) begin
            next_read[2] = random_request(0, 2);
            next_read[2].half = 1'(sweep_index / 4096);
            next_read[2].row = 6'((sweep_index / 64) % 64);
            next_read[2].word = 6'(sweep_index % 64);
          end
        end
        MODE_RANDOM, MODE_GATED: begin
          for (int i = 0; i < 3; i++) begin
            keep = next_write[i].valid && ($urandom_range(0, 99) < 80);
            if (!keep) begin
              next_write[i] = random_request(1, i);
              next_write[i].valid = ($urandom_range(0, 99) < 45);
            end
            keep = next_read[i].valid && ($urandom_range(0, 99) < 80);
            if (!keep) begin
              next_read[i] = random_request(0, i);
              next_read[i].valid = ($urandom_range(0, 99) < 60);
            end
          end
        end
        default: begin
          for (int i = 0; i < 3; i++) begin
            next_write[i].valid = 1'b0;
            next_read[i].valid = 1'b0;
          end
        end
      endcase

      // Leave the fields of an idle requester unknown
      for (int i = 0; i < 3; i++) begin
        if (!next_write[i].valid) begin
          next_write[i] = 'x;
          next_write[i].valid = 1'b0;
        end
        if (!next_read[i].valid) begin
          next_read[i] = 'x;
          next_read[i].valid = 1'b0;
        end
        write_request[i] <= next_write[i];
        read_request[i] <= next_read[i];
      end

      // Random stop bursts
      if (mode == MODE_RANDOM) begin
        if (stop_left > 0) begin
          stop_left--;
        end else if ($urandom_range(0, 999) < 15) begin
          stop_left = $urandom_range(1, 8);
        end
        stop <= (stop_left > 0);
      end

      // BIST operations on the macro ports
      for (int m = 0; m < 16; m++) begin
        bit op_write;
        bit op_read;
        int address;
        logic [63:0] data;
        logic [63:0] bits;
        op_write = bist_traffic && ($urandom_range(0, 99) < 30);
        op_read = bist_traffic && !op_write && ($urandom_range(0, 99) < 40);
        address = $urandom_range(0, 511);
        data = random_word();
        bits = random_word();
        bist_men[m] <= op_write || op_read;
        bist_wen[m] <= op_write;
        bist_ren[m] <= op_read;
        if (shift_noise) begin
          bist_men[m] <= 1'($urandom_range(0, 1));
          bist_wen[m] <= 1'($urandom_range(0, 1));
          bist_ren[m] <= 1'($urandom_range(0, 1));
        end
        bist_addr[m] <= 9'(address);
        bist_din[m] <= data;
        bist_bm[m] <= bits;
        if (op_write) begin
          memory[m][address] = (memory[m][address] & ~bits) | (data & bits);
        end
        if (op_read) begin
          bist_expected[m][(cycle + 3) % 4] = memory[m][address];
          bist_check[m][(cycle + 3) % 4] = 1;
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Stop new requests and let the pipeline drain
  task automatic quiesce();
    int limit;
    mode = MODE_QUIET;
    wait_cycles(2);
    stop <= 1'b0;
    limit = 0;
    while (!idle && limit < 100) begin
      @(posedge clk);
      limit++;
    end
    check(idle === 1'b1, "buffer never became idle");
    wait_cycles(2);
  endtask

  initial begin
    rst_n = 1'b0;
    test_enable = 1'b0;
    scan_en = 1'b0;
    stop = 1'b0;
    bist_active = 1'b0;
    bist_traffic = 0;
    mode = MODE_QUIET;
    cycle = 0;
    passed = 0;
    failed = 0;
    last_read_edge = -100;
    last_write_edge = -100;
    fill_index = 0;
    sweep_index = 0;
    sweep_returned = 0;
    stop_left = 0;
    for (int i = 0; i < 3; i++) begin
      write_request[i] = '0;
      read_request[i] = '0;
      return_head[i] = 0;
      return_count[i] = 0;
    end
    bist_men = '0;
    bist_wen = '0;
    bist_ren = '0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    for (int m = 0; m < 16; m++) begin
      for (int d = 0; d < 4; d++) begin
        bist_check[m][d] = 0;
      end
      for (int a = 0; a < 512; a++) begin
        memory[m][a] = 64'd0;
        known[m][a] = 8'd0;
      end
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Fill every word through the ingest port
    $display("fill: writing 8192 words through the ingest port");
    mode = MODE_FILL;
    while (fill_index < 8192) begin
      @(posedge clk);
    end
    quiesce();

    // Random traffic on all six requesters
    $display("random: %0d cycles on six requesters with stop bursts", RANDOM_CYCLES);
    mode = MODE_RANDOM;
    wait_cycles(RANDOM_CYCLES);
    quiesce();
    $display("random: %0d returns checked, %0d refusals for the written macro, %0d priority losses, %0d refusals under stop",
             returns_checked, conflicts_seen, priority_losses, stop_refusals);

    // Scan shift gates every macro
    $display("scan: traffic with scan_en high");
    scan_en <= 1'b1;
    test_enable <= 1'b1;
    wait_cycles(2);
    mode = MODE_GATED;
    shift_noise = 1;
    repeat (100) begin
      bist_active <= 1'($urandom_range(0, 1));
      wait_cycles(4);
    end
    bist_active <= 1'b0;
    wait_cycles(2);
    shift_noise = 0;
    bist_men <= '0;
    bist_wen <= '0;
    bist_ren <= '0;
    quiesce();
    scan_en <= 1'b0;
    test_enable <= 1'b0;
    wait_cycles(2);

    mode = MODE_RANDOM;
    wait_cycles(3000);
    quiesce();

    // BIST owns the macros while functional traffic is gated
    $display("bist: BIST port traffic with functional requests gated");
    bist_active <= 1'b1;
    wait_cycles(2);
    mode = MODE_GATED;
    bist_traffic = 1;
    wait_cycles(400);
    bist_traffic = 0;
    quiesce();
    bist_active <= 1'b0;
    wait_cycles(2);
    $display("bist: %0d BIST captures checked, %0d gated takes", bist_reads_checked, gated_takes);

    mode = MODE_RANDOM;
    wait_cycles(5000);
    quiesce();

    // Read every word back through the streamer port
    $display("sweep: reading 8192 words through the streamer port");
    sweep_index = 0;
    mode = MODE_SWEEP;
    while (sweep_returned < 8192 && cycle < 200000) begin
      @(posedge clk);
    end
    quiesce();
    check(sweep_returned == 8192, $sformatf("sweep returned %0d words", sweep_returned));

    // Every rule must have been exercised
    check(conflicts_seen > 0, "no read met the written macro");
    check(priority_losses > 0, "no request lost on priority");
    check(stop_refusals > 0, "no request met stop");
    check(masked_writes > 0, "no masked write");
    check(bist_reads_checked > 0, "no BIST read checked");
    check(gated_takes > 0, "no request taken while gated");

    $display("%0d returns checked, %0d BIST captures checked", returns_checked, bist_reads_checked);
    if (failed != 0) begin
      $error("buffer testbench failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
