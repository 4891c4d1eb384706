// C1 decoder unit testbench
`timescale 1ns/1ps

module dsb_c1_decoder_tb;

  localparam int SYMBOLS = 240;
  localparam int PARITY = 10;
  localparam int ROW_BYTES = 480;
  localparam int ROW_WORDS = 60;
  localparam int BURST_ROWS = 16;
  localparam int BURST_LIMIT = 1250;
  localparam int BURST_PATCH_LIMIT = 1410;
  localparam int TIMEOUT_CYCLES = 20000;

  // Kinds of row
  typedef enum int {
    KIND_ERRORS,
    KIND_SAME_WORD,
    KIND_EDGES,
    KIND_NEAR,
    KIND_LONG,
    KIND_RANDOM
  } kind_t;

  logic        clk;
  logic        rst_n;
  logic        clear;
  logic        test_enable;
  logic        q_valid;
  logic        q_half;
  logic [5:0]  q_row;
  logic [1:0]  busy;
  logic        rd_valid;
  logic        rd_ready;
  logic        rd_half;
  logic [5:0]  rd_row;
  logic [5:0]  rd_word;
  logic        rdata_valid;
  logic [63:0] rdata;
  logic        wr_valid;
  logic        wr_ready;
  logic        wr_half;
  logic [5:0]  wr_row;
  logic [5:0]  wr_word;
  logic [63:0] wr_data;
  logic [7:0]  wr_mask;
  logic        res_valid;
  logic        res_half;
  logic [5:0]  res_row;
  logic        res_ok;
  logic [3:0]  ev_corrected;
  logic        ev_failed;

  dsb_c1_decoder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (test_enable),
    .q_valid      (q_valid),
    .q_half       (q_half),
    .q_row        (q_row),
    .busy         (busy),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_half      (rd_half),
    .rd_row       (rd_row),
    .rd_word      (rd_word),
    .rdata_valid  (rdata_valid),
    .rdata        (rdata),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_half      (wr_half),
    .wr_row       (wr_row),
    .wr_word      (wr_word),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .res_valid    (res_valid),
    .res_half     (res_half),
    .res_row      (res_row),
    .res_ok       (res_ok),
    .ev_corrected (ev_corrected),
    .ev_failed    (ev_failed)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int passed;
  int failed;
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failed++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Multiply through log tables, apart from the RTL package
  int exp_table [512];
  int log_table [256];
  int generator [PARITY + 1];
  int half_generator [6];

  function automatic int field_mul(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic int field_div(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return exp_table[(log_table[a] - log_table[b] + 255) % 255];
  endfunction

  function automatic int field_pow(input int exponent);
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced += 255;
    end
    return exp_table[reduced];
  endfunction

  task automatic build_field();
    int value;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = value;
      exp_table[i + 255] = value;
      log_table[value] = i;
      value = value << 1;
      if (value & 256) begin
        value = value ^ 'h11d;
      end
    end
    exp_table[510] = exp_table[0];
    exp_table[511] = exp_table[1];

    // Build the generator (x - a^0)..(x - a^9), generator[k] holding x^k
    for (int k = 0; k <= PARITY; k++) begin
      generator[k] = 0;
    end
    generator[0] = 1;
    for (int i = 0; i < PARITY; i++) begin
      for (int k = PARITY; k > 0; k--) begin
        generator[k] = generator[k - 1] ^ field_mul(generator[k], field_pow(i));
      end
      generator[0] = field_mul(generator[0], field_pow(i));
      if (i == 4) begin
        for (int k = 0; k < 6; k++) begin
          half_generator[k] = generator[k];
        end
      end
    end
  endtask

  // Encode systematically, symbol j being the coefficient of x^(239-j)
  task automatic encode(inout int word [SYMBOLS]);
    int remainder [PARITY];
    int feedback;
    for (int k = 0; k < PARITY; k++) begin
      remainder[k] = 0;
    end
    for (int j = 0; j < SYMBOLS - PARITY; j++) begin
      feedback = word[j] ^ remainder[PARITY - 1];
      for (int k = PARITY - 1; k > 0; k--) begin
        remainder[k] = remainder[k - 1] ^ field_mul(feedback, generator[k]);
      end
      remainder[0] = field_mul(feedback, generator[0]);
    end
    for (int t = 0; t < PARITY; t++) begin
      word[SYMBOLS - PARITY + t] = remainder[PARITY - 1 - t];
    end
  endtask

  function automatic int syndrome(input int word [SYMBOLS], input int index);
    int value;
    value = 0;
    for (int j = 0; j < SYMBOLS; j++) begin
      value = field_mul(value, field_pow(index)) ^ word[j];
    end
    return value;
  endfunction

  function automatic int poly_eval(input int poly [16], input int x);
    int value;
    value = 0;
    for (int k = 15; k >= 0; k--) begin
      value = field_mul(value, x) ^ poly[k];
    end
    return value;
  endfunction

  // Decode with Massey's algorithm, the root count rule and Forney
  task automatic decode_reference(input int received [SYMBOLS], output bit ok, output int corrected [SYMBOLS], output int count, output int locator_length);
    int syndromes [PARITY];
    int locator [16];
    int previous [16];
    int saved [16];
    int evaluator [16];
    int derivative [16];
    int length;
    int shift;
    int previous_discrepancy;
    int discrepancy;
    int scale;
    int roots;
    int x_inverse;
    int value;

    for (int j = 0; j < SYMBOLS; j++) begin
      corrected[j] = received[j];
    end
    for (int i = 0; i < PARITY; i++) begin
      syndromes[i] = syndrome(received, i);
    end
    for (int k = 0; k < 16; k++) begin
      locator[k] = 0;
      previous[k] = 0;
      evaluator[k] = 0;
      derivative[k] = 0;
    end
    locator[0] = 1;
    previous[0] = 1;
    length = 0;
    shift = 1;
    previous_discrepancy = 1;
    for (int n = 0; n < PARITY; n++) begin
      discrepancy = syndromes[n];
      for (int i = 1; i <= length; i++) begin
        discrepancy ^= field_mul(locator[i], syndromes[n - i]);
      end
      if (discrepancy == 0) begin
        shift++;
      end else begin
        scale = field_div(discrepancy, previous_discrepancy);
        saved = locator;
        for (int k = 0; k + shift < 16; k++) begin
          locator[k + shift] ^= field_mul(scale, previous[k]);
        end
        if (2 * length <= n) begin
          previous = saved;
          previous_discrepancy = discrepancy;
          length = n + 1 - length;
          shift = 1;
        end else begin
          shift++;
        end
      end
    end

    ok = 1'b0;
    count = 0;
    locator_length = length;
    if (length > 5) begin
      return;
    end
    roots = 0;
    for (int j = 0; j < SYMBOLS; j++) begin
      if (poly_eval(locator, field_pow(-(SYMBOLS - 1 - j))) == 0) begin
        roots++;
      end
    end
    if (roots != length) begin
      return;
    end

    for (int k = 0; k < PARITY; k++) begin
      for (int i = 0; i <= k; i++) begin
        evaluator[k] ^= field_mul(locator[i], syndromes[k - i]);
      end
    end
    for (int i = 1; i < 16; i += 2) begin
      derivative[i - 1] = locator[i];
    end
    for (int j = 0; j < SYMBOLS; j++) begin
      x_inverse = field_pow(-(SYMBOLS - 1 - j));
      if (poly_eval(locator, x_inverse) == 0) begin
        value = field_mul(field_pow(SYMBOLS - 1 - j), field_div(poly_eval(evaluator, x_inverse), poly_eval(derivative, x_inverse)));
        corrected[j] = received[j] ^ value;
        if (value != 0) begin
          count++;
        end
      end
    end
    ok = 1'b1;
  endtask

  // Model the buffer, two halves of 64 rows of 60 words
  logic [63:0] memory [2][64][ROW_WORDS];
  int          received_row [2][64][ROW_BYTES];
  int          expected_row [2][64][ROW_BYTES];
  bit          expected_ok [2][64];
  int          expected_count [2][64];
  bit          in_flight [2][64];
  logic [7:0]  written_mask [2][64][ROW_WORDS];
  int          pending [$];
  int          outstanding [2];
  int          read_percent;
  int          write_percent;
  logic        read_allow;
  logic        write_allow;
  logic [4:0]  return_valid_pipe;
  logic [63:0] return_data_pipe [5];
  int          results_seen;
  longint      last_result_cycle;
  longint      last_read_cycle;
  int          row_reads [2][64];
  longint      result_cycles [$];
  int          reads_taken;
  int          patch_writes;
  int          codewords_corrected;
  int          codewords_long;
  int          codewords_short;

  assign wr_ready = write_allow && !clear;
  assign rd_ready = read_allow && !clear && !(wr_valid && wr_ready && (wr_half == rd_half) && (wr_row[2:0] == rd_row[2:0]));
  assign rdata_valid = return_valid_pipe[4];
  assign rdata = return_data_pipe[4];

  task automatic store_row(input int half, input int row, input int bytes [ROW_BYTES]);
    logic [63:0] word;
    for (int w = 0; w < ROW_WORDS; w++) begin
      word = '0;
      for (int i = 0; i < 8; i++) begin
        word[8*i +: 8] = bytes[8*w + i];
      end
      memory[half][row][w] = word;
    end
  endtask

  function automatic int memory_byte(input int half, input int row, input int k);
    return int'(memory[half][row][k / 8][8*(k % 8) +: 8]);
  endfunction

  always @(negedge clk) begin
    read_allow <= ($urandom_range(99) < read_percent);
    write_allow <= ($urandom_range(99) < write_percent);
  end

  // Return reads five cycles after they are taken, as the buffer does and apply writes at once
  always @(posedge clk) begin
    logic [63:0] merged;
    return_valid_pipe <= {return_valid_pipe[3:0], rd_valid && rd_ready};
    return_data_pipe[1] <= return_data_pipe[0];
    return_data_pipe[2] <= return_data_pipe[1];
    return_data_pipe[3] <= return_data_pipe[2];
    return_data_pipe[4] <= return_data_pipe[3];
    if (rd_valid && rd_ready) begin
      reads_taken++;
      if (row_reads[rd_half][rd_row] < ROW_WORDS) begin
        if (int'(rd_word) != row_reads[rd_half][rd_row]) begin
          fail($sformatf("row %0d:%0d read word %0d, expected word %0d", rd_half, rd_row, rd_word, row_reads[rd_half][rd_row]));
        end
        row_reads[rd_half][rd_row]++;
        last_read_cycle = cycle;
      end
      if (rd_word >= ROW_WORDS) begin
        fail($sformatf("read of word %0d", rd_word));
      end else begin
        return_data_pipe[0] <= memory[rd_half][rd_row][rd_word];
      end
      if (!in_flight[rd_half][rd_row]) begin
        fail($sformatf("read of half %0d row %0d, which is not queued", rd_half, rd_row));
      end
    end
    if (wr_valid && wr_ready) begin
      patch_writes++;
      check_write();
      merged = memory[wr_half][wr_row][wr_word];
      for (int i = 0; i < 8; i++) begin
        if (wr_mask[i]) begin
          merged[8*i +: 8] = wr_data[8*i +: 8];
        end
      end
      memory[wr_half][wr_row][wr_word] = merged;
    end
  end

  // Check that a patch writes the corrected bytes of its word, once
  task automatic check_write();
    logic [7:0] mask;
    int k;
    if (wr_word >= ROW_WORDS || !in_flight[wr_half][wr_row]) begin
      fail($sformatf("write to half %0d row %0d word %0d outside a queued row", wr_half, wr_row, wr_word));
      return;
    end
    if (!expected_ok[wr_half][wr_row]) begin
      fail($sformatf("write to half %0d row %0d, which must fail", wr_half, wr_row));
      return;
    end
    mask = '0;
    for (int i = 0; i < 8; i++) begin
      k = 8*wr_word + i;
      if (expected_row[wr_half][wr_row][k] != memory_byte(wr_half, wr_row, k)) begin
        mask[i] = 1'b1;
        if (int'(wr_data[8*i +: 8]) != expected_row[wr_half][wr_row][k]) begin
          fail($sformatf("row %0d:%0d byte %0d written %02x, expected %02x", wr_half, wr_row, k, wr_data[8*i +: 8], expected_row[wr_half][wr_row][k]));
        end
      end
    end
    if (mask != wr_mask) begin
      fail($sformatf("row %0d:%0d word %0d mask %02x, expected %02x", wr_half, wr_row, wr_word, wr_mask, mask));
    end
    if (written_mask[wr_half][wr_row][wr_word] != 8'h00) begin
      fail($sformatf("row %0d:%0d word %0d written twice", wr_half, wr_row, wr_word));
    end
    written_mask[wr_half][wr_row][wr_word] = wr_mask;
  endtask

  // Check results in queue order, with their events and the row in memory
  always @(posedge clk) begin
    int entry;
    int half;
    int row;
    bit row_passed;
    if (rst_n && !res_valid && (ev_corrected != 4'd0 || ev_failed)) begin
      fail("counter event without a result");
    end
    if (rst_n && res_valid) begin
      results_seen++;
      last_result_cycle = cycle;
      result_cycles.push_back(cycle);
      if (pending.size() == 0) begin
        fail($sformatf("result for %0d:%0d with nothing queued", res_half, res_row));
      end else begin
        entry = pending.pop_front();
        half = entry / 64;
        row = entry % 64;
        row_passed = 1'b1;
        if (res_half != 1'(half) || res_row != 6'(row)) begin
          fail($sformatf("result for %0d:%0d, expected %0d:%0d", res_half, res_row, half, row));
          row_passed = 1'b0;
        end
        if (res_ok != expected_ok[half][row]) begin
          fail($sformatf("row %0d:%0d ok %0d, expected %0d", half, row, res_ok, expected_ok[half][row]));
          row_passed = 1'b0;
        end
        if (int'(ev_corrected) != (expected_ok[half][row] ? expected_count[half][row] : 0) || ev_failed != !expected_ok[half][row]) begin
          fail($sformatf("row %0d:%0d events corrected %0d failed %0d", half, row, ev_corrected, ev_failed));
          row_passed = 1'b0;
        end
        for (int k = 0; k < ROW_BYTES; k++) begin
          if (memory_byte(half, row, k) != expected_row[half][row][k]) begin
            fail($sformatf("row %0d:%0d byte %0d is %02x, expected %02x", half, row, k, memory_byte(half, row, k), expected_row[half][row][k]));
            row_passed = 1'b0;
            break;
          end
        end
        in_flight[half][row] = 1'b0;
        outstanding[half]--;
        if (row_passed) begin
          passed++;
        end
      end
    end
  end

  // Check busy against the rows not yet reported
  always @(negedge clk) begin
    if (rst_n && !clear) begin
      for (int half = 0; half < 2; half++) begin
        if (busy[half] != (outstanding[half] != 0)) begin
          fail($sformatf("busy[%0d] is %0d with %0d rows outstanding", half, busy[half], outstanding[half]));
        end
      end
    end
  end

  // Build a row, inject errors, store it and work out the expected outcome
  task automatic prepare_row(input int half, input int row, input kind_t kind, input int errors0, input int errors1);
    int codeword [2][SYMBOLS];
    int received [SYMBOLS];
    int corrected [SYMBOLS];
    int bytes [ROW_BYTES];
    int errors [2];
    int position;
    int base;
    int shift;
    int taken;
    bit used [SYMBOLS];
    bit ok [2];
    int count [2];
    int length;

    errors[0] = errors0;
    errors[1] = errors1;
    base = 4 * $urandom_range(ROW_WORDS - 3);
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        codeword[c][j] = $urandom_range(255);
        used[j] = 1'b0;
      end
      if (kind == KIND_RANDOM) begin
        continue;
      end
      received = codeword[c];
      encode(received);
      codeword[c] = received;
      for (int i = 0; i < PARITY; i++) begin
        if (syndrome(received, i) != 0) begin
          fail("bench encoder gives a nonzero syndrome");
        end
      end

      // Add part of a shifted generator, which moves the word closer to another codeword
      if (kind == KIND_NEAR) begin
        shift = $urandom_range(SYMBOLS - PARITY - 1);
        taken = 0;
        for (int k = 0; k <= PARITY; k++) begin
          if ($urandom_range(PARITY - k) < errors[c] - taken) begin
            codeword[c][SYMBOLS - 1 - k - shift] ^= generator[k];
            taken++;
          end
        end
        continue;
      end

      // Add a shifted (x - a^0)..(x - a^4), which leaves S0 to S4 zero and the locator length at least 6
      if (kind == KIND_LONG) begin
        shift = $urandom_range(SYMBOLS - 6);
        for (int k = 0; k < 6; k++) begin
          codeword[c][SYMBOLS - 1 - k - shift] ^= field_mul(half_generator[k], errors[c]);
        end
        continue;
      end

      // Place errors spread out, packed into few words, or at the ends
      for (int e = 0; e < errors[c]; e++) begin
        case (kind)
          KIND_SAME_WORD: position = (base + e) % SYMBOLS;
          KIND_EDGES: position = (e % 2 == 0) ? e / 2 : SYMBOLS - 1 - e / 2;
          default: begin
            do begin
              position = $urandom_range(SYMBOLS - 1);
            end while (used[position]);
          end
        endcase
        used[position] = 1'b1;
        codeword[c][position] ^= $urandom_range(255, 1);
      end
    end

    for (int c = 0; c < 2; c++) begin
      received = codeword[c];
      decode_reference(received, ok[c], corrected, count[c], length);
      if (ok[c]) begin
        codewords_corrected++;
      end else if (length > 5) begin
        codewords_long++;
      end else begin
        codewords_short++;
      end
      for (int j = 0; j < SYMBOLS; j++) begin
        received_row[half][row][2*j + c] = received[j];
        expected_row[half][row][2*j + c] = received[j];
        bytes[2*j + c] = corrected[j];
      end
    end
    expected_ok[half][row] = ok[0] && ok[1];
    expected_count[half][row] = count[0] + count[1];
    if (expected_ok[half][row]) begin
      for (int k = 0; k < ROW_BYTES; k++) begin
        expected_row[half][row][k] = bytes[k];
      end
    end
    if ((kind == KIND_ERRORS || kind == KIND_SAME_WORD || kind == KIND_EDGES) && errors0 <= 5 && errors1 <= 5 && !expected_ok[half][row]) begin
      fail($sformatf("reference failed a correctable row %0d:%0d", half, row));
    end
    store_row(half, row, received_row[half][row]);
    for (int w = 0; w < ROW_WORDS; w++) begin
      written_mask[half][row][w] = 8'h00;
    end
    row_reads[half][row] = 0;
  endtask

  // Drive inputs just after the clock edge, away from the sampling point
  task automatic tick(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Queue one row for one cycle, keeping within the queue depth
  task automatic push_row(input int half, input int row);
    while (outstanding[0] + outstanding[1] >= 32) begin
      tick(1);
    end
    if (in_flight[half][row]) begin
      fail($sformatf("bench queued row %0d:%0d twice", half, row));
    end
    q_valid = 1'b1;
    q_half = 1'(half);
    q_row = 6'(row);
    tick(1);
    in_flight[half][row] = 1'b1;
    pending.push_back(half * 64 + row);
    outstanding[half]++;
    q_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((pending.size() != 0 || busy != 2'b00) && waited < TIMEOUT_CYCLES) begin
      tick(1);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) begin
      fail($sformatf("timeout with %0d rows outstanding", pending.size()));
      pending.delete();
    end
    tick(4);
  endtask

  task automatic idle_cycles(input int count);
    tick(count);
  endtask

  // Queue sixteen rows within 64 cycles and measure from the last push to the last result
  task automatic run_burst(input string name, input int half, input int errors, input int limit);
    longint last_push;
    longint first_result_cycle;
    longint tail;
    for (int i = 0; i < BURST_ROWS; i++) begin
      prepare_row(half, 40 + i, KIND_ERRORS, errors, errors);
    end
    for (int i = 0; i < BURST_ROWS; i++) begin
      push_row(half, 40 + i);
      last_push = cycle - 1;
      idle_cycles(3);
    end
    wait_idle();
    first_result_cycle = result_cycles[result_cycles.size() - BURST_ROWS];
    tail = last_result_cycle - last_push;
    $display("burst %s: last result %0d cycles after the last push, %.1f cycles a row, %0d cycles after the last row read",
             name, tail, real'(last_result_cycle - first_result_cycle) / (BURST_ROWS - 1), last_result_cycle - last_read_cycle);
    if (tail <= limit) begin
      passed++;
    end else begin
      fail($sformatf("burst %s took %0d cycles, limit %0d", name, tail, limit));
    end
  endtask

  initial begin
    int row;
    int half;
    int cleared_rows [4];
    bit word_ok;
    int miscorrected;
    int clear_length;

    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    clear = 1'b0;
    test_enable = 1'b0;
    q_valid = 1'b0;
    q_half = 1'b0;
    q_row = '0;
    read_percent = 100;
    write_percent = 100;
    return_valid_pipe = '0;
    results_seen = 0;
    reads_taken = 0;
    patch_writes = 0;
    codewords_corrected = 0;
    codewords_long = 0;
    codewords_short = 0;
    outstanding[0] = 0;
    outstanding[1] = 0;
    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < 64; r++) begin
        in_flight[h][r] = 1'b0;
        expected_ok[h][r] = 1'b0;
      end
    end
    build_field();
    tick(4);
    rst_n = 1'b1;
    tick(3);

    // Decode single rows with 0 to 5 errors a codeword
    $display("single rows, 0 to 5 errors a codeword");
    for (int e0 = 0; e0 <= 5; e0++) begin
      for (int e1 = 0; e1 <= 5; e1++) begin
        row = 6 * e0 + e1;
        prepare_row(0, row, KIND_ERRORS, e0, e1);
        push_row(0, row);
        wait_idle();
      end
    end

    // Queue rows back to back with random stalls, halves mixed
    $display("back-to-back rows with random stalls");
    read_percent = 70;
    write_percent = 60;
    for (int i = 0; i < 48; i++) begin
      half = i % 2;
      prepare_row(half, i, i % 3 == 0 ? KIND_SAME_WORD : (i % 3 == 1 ? KIND_EDGES : KIND_ERRORS), $urandom_range(5), $urandom_range(5));
    end
    for (int i = 0; i < 48; i++) begin
      push_row(i % 2, i);
      idle_cycles($urandom_range(40));
    end
    wait_idle();

    // Go beyond the correction limit, where the rule decides
    $display("6 or more errors and random rows");
    for (int i = 0; i < 40; i++) begin
      half = i % 2;
      case (i % 4)
        0: prepare_row(half, i, KIND_ERRORS, 6, $urandom_range(5));
        1: prepare_row(half, i, KIND_ERRORS, $urandom_range(5), 6 + $urandom_range(10));
        2: prepare_row(half, i, KIND_ERRORS, 6 + $urandom_range(30), 6 + $urandom_range(30));
        default: prepare_row(half, i, KIND_RANDOM, 0, 0);
      endcase
    end
    for (int i = 0; i < 40; i++) begin
      push_row(i % 2, i);
      idle_cycles($urandom_range(80));
    end
    wait_idle();

    // Decode words within five symbols of another codeword
    $display("rows within five symbols of another codeword");
    miscorrected = 0;
    for (int i = 0; i < 32; i++) begin
      prepare_row(i % 2, i, KIND_NEAR, 6 + $urandom_range(4), 6 + $urandom_range(4));
      if (expected_ok[i % 2][i]) begin
        miscorrected++;
      end
    end
    for (int i = 0; i < 32; i++) begin
      push_row(i % 2, i);
    end
    wait_idle();
    $display("%0d of 32 rows are corrected to another codeword", miscorrected);

    // Force locators longer than five
    $display("locators longer than five");
    for (int i = 0; i < 16; i++) begin
      case (i % 3)
        0: prepare_row(i % 2, i, KIND_LONG, 1 + $urandom_range(254), 1 + $urandom_range(254));
        1: prepare_row(i % 2, i, KIND_LONG, 0, 1 + $urandom_range(254));
        default: prepare_row(i % 2, i, KIND_LONG, 1 + $urandom_range(254), 0);
      endcase
    end
    for (int i = 0; i < 16; i++) begin
      push_row(i % 2, i);
    end
    wait_idle();

    // Decode random rows
    $display("random rows");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 32; i++) begin
        prepare_row(round % 2, i, KIND_RANDOM, 0, 0);
      end
      for (int i = 0; i < 32; i++) begin
        push_row(round % 2, i);
      end
      wait_idle();
    end

    // Measure bursts of sixteen rows
    read_percent = 100;
    write_percent = 100;
    run_burst("no errors", 1, 0, BURST_LIMIT);
    run_burst("5+5 errors a row", 0, 5, BURST_PATCH_LIMIT);
    read_percent = 90;
    write_percent = 75;
    run_burst("no errors, stalls", 1, 0, BURST_LIMIT);
    run_burst("5+5 errors a row, stalls", 0, 5, BURST_PATCH_LIMIT);

    // Clear in mid-row
    $display("clear in mid-row");
    for (int attempt = 0; attempt < 12; attempt++) begin
      read_percent = 60 + $urandom_range(40);
      write_percent = 60 + $urandom_range(40);
      for (int i = 0; i < 4; i++) begin
        cleared_rows[i] = 8 + 4 * (attempt % 4) + i;
        prepare_row(attempt % 2, cleared_rows[i], KIND_ERRORS, $urandom_range(5), $urandom_range(5));
      end
      for (int i = 0; i < 4; i++) begin
        push_row(attempt % 2, cleared_rows[i]);
      end
      idle_cycles(20 + $urandom_range(240));

      // Check that requests stop after the first cycle of clear and that a row queued in its last cycle is dropped
      clear = 1'b1;
      tick(1);
      clear_length = $urandom_range(3);
      for (int k = 0; k <= clear_length; k++) begin
        if (rd_valid || wr_valid) begin
          fail("request during clear");
        end
        if (k == clear_length) begin
          q_valid = 1'b1;
          q_half = 1'(1 - attempt % 2);
          q_row = 6'd63;
        end
        tick(1);
      end
      q_valid = 1'b0;
      clear = 1'b0;
      pending.delete();
      outstanding[0] = 0;
      outstanding[1] = 0;
      tick(1);
      if (busy != 2'b00) begin
        fail("busy after clear");
      end

      // Check that each word is as received or fully corrected
      word_ok = 1'b1;
      for (int i = 0; i < 4; i++) begin
        row = cleared_rows[i];
        half = attempt % 2;
        in_flight[half][row] = 1'b0;
        for (int w = 0; w < ROW_WORDS; w++) begin
          if (memory[half][row][w] != word_of(received_row[half][row], w) && memory[half][row][w] != word_of(expected_row[half][row], w)) begin
            word_ok = 1'b0;
          end
        end
      end
      if (word_ok) begin
        passed++;
      end else begin
        fail("a word was left half patched by clear");
      end

      // Queue the rows again straight after clear
      for (int i = 0; i < 4; i++) begin
        requeue_row(attempt % 2, cleared_rows[i]);
      end
      for (int i = 0; i < 4; i++) begin
        push_row(attempt % 2, cleared_rows[i]);
      end
      wait_idle();
    end

    // Queue thirty-two rows one a cycle, so that every stage waits on the next
    $display("thirty-two rows queued at once");
    for (int round = 0; round < 3; round++) begin
      read_percent = (round == 2) ? 85 : 100;
      write_percent = (round == 2) ? 50 : 100;
      for (int i = 0; i < 32; i++) begin
        prepare_row(round % 2, 32 + i, KIND_ERRORS, (round == 0) ? 0 : $urandom_range(5), (round == 0) ? 0 : $urandom_range(5));
      end
      for (int i = 0; i < 32; i++) begin
        push_row(round % 2, 32 + i);
      end
      wait_idle();
    end

    $display("%0d results, %0d reads, %0d patch writes", results_seen, reads_taken, patch_writes);
    $display("codewords: %0d corrected, %0d failed with L > 5, %0d failed on the root count", codewords_corrected, codewords_long, codewords_short);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("dsb_c1_decoder_tb: %0d checks failed", failed);
    end
    $finish;
  end

  function automatic logic [63:0] word_of(input int bytes [ROW_BYTES], input int w);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) begin
      word[8*i +: 8] = bytes[8*w + i];
    end
    return word;
  endfunction

  // Take the row as it is now in memory, partly patched or not
  task automatic requeue_row(input int half, input int row);
    int codeword [SYMBOLS];
    int corrected [SYMBOLS];
    int bytes [ROW_BYTES];
    bit ok [2];
    int count [2];
    int length;
    for (int k = 0; k < ROW_BYTES; k++) begin
      bytes[k] = memory_byte(half, row, k);
      received_row[half][row][k] = bytes[k];
      expected_row[half][row][k] = bytes[k];
    end
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        codeword[j] = bytes[2*j + c];
      end
      decode_reference(codeword, ok[c], corrected, count[c], length);
      for (int j = 0; j < SYMBOLS; j++) begin
        bytes[2*j + c] = corrected[j];
      end
    end
    expected_ok[half][row] = ok[0] && ok[1];
    expected_count[half][row] = count[0] + count[1];
    if (expected_ok[half][row]) begin
      for (int k = 0; k < ROW_BYTES; k++) begin
        expected_row[half][row][k] = bytes[k];
      end
    end
    for (int w = 0; w < ROW_WORDS; w++) begin
      written_mask[half][row][w] = 8'h00;
    end
    row_reads[half][row] = 0;
  endtask

  // Stop a run that hangs
  initial begin
    #(10 * 2000000);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("dsb_c1_decoder_tb: watchdog");
    $finish;
  end

endmodule
