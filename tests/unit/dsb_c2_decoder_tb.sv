// C2 decoder unit testbench
`timescale 1ns/1ps

module dsb_c2_decoder_tb;
  import dsb_gf_pkg::*;

  parameter int LANES = 8;

  localparam int GROUPS = 480 / LANES;
  localparam int SWEEP_LIMIT = 40000;

  logic         clk;
  logic         rst_n;
  logic         clear;
  logic         start;
  logic         half;
  logic [63:0]  erasures;
  logic         done;
  logic [479:0] column_fail;
  logic         rd_valid;
  logic         rd_ready;
  logic         rd_half;
  logic [5:0]   rd_row;
  logic [5:0]   rd_word;
  logic         rdata_valid;
  logic [63:0]  rdata;
  logic         wr_valid;
  logic         wr_ready;
  logic         wr_half;
  logic [5:0]   wr_row;
  logic [5:0]   wr_word;
  logic [63:0]  wr_data;
  logic [7:0]   wr_mask;
  logic [6:0]   ev_corrected;
  logic [3:0]   ev_failed;

  dsb_c2_decoder #(
    .C2_LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (1'b0),
    .start        (start),
    .half         (half),
    .erasures     (erasures),
    .done         (done),
    .column_fail  (column_fail),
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
    .ev_corrected (ev_corrected),
    .ev_failed    (ev_failed)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Model one half of the buffer with 5-cycle reads and random stalls
  logic [63:0] memory [64][60];
  logic [7:0]  golden [64][480];
  logic [7:0]  received [64][480];
  logic [7:0]  expected [64][480];
  bit          expected_fail [480];
  bit          expected_write [64][480];
  bit          byte_written [64][480];

  int  read_percent;
  int  write_percent;
  bit  read_draw;
  bit  write_draw;
  bit  expected_half;
  bit  bus_error;
  int  write_count;
  int  read_count;
  int  corrected_sum;
  int  failed_sum;
  int  done_count;
  bit  written [64][60][2];

  logic [4:0]       return_valid;
  logic [4:0][63:0] return_data;

  assign wr_ready = !clear && write_draw;
  assign rd_ready = !clear && read_draw && !(wr_valid && wr_ready && (wr_row[2:0] == rd_row[2:0]));
  assign rdata_valid = return_valid[4];
  assign rdata = return_data[4];

  always @(negedge clk) begin
    read_draw = ($urandom_range(99) < read_percent);
    write_draw = ($urandom_range(99) < write_percent);
  end

  always @(posedge clk) begin
    return_valid <= {return_valid[3:0], 1'b0};
    return_data <= {return_data[3:0], 64'h0};
    if (rd_valid && rd_ready) begin
      if (rd_half !== expected_half || rd_word >= 60) begin
        $display("ERROR: read of half %0d word %0d", rd_half, rd_word);
        bus_error = 1'b1;
      end else begin
        return_valid[0] <= 1'b1;
        return_data[0] <= memory[rd_row][rd_word];
      end
      read_count++;
    end
    if (wr_valid && wr_ready) begin
      if (done_count != 0) begin
        $display("ERROR: patch write after done");
        bus_error = 1'b1;
      end
      check_write();
    end
    if (ev_corrected !== 7'd0 || ev_failed !== 4'd0) begin
      corrected_sum += ev_corrected;
      failed_sum += ev_failed;
      if (ev_failed > LANES) begin
        $display("ERROR: ev_failed %0d for one group", ev_failed);
        bus_error = 1'b1;
      end
    end
    if (done === 1'b1) begin
      done_count++;
    end
  end

  task automatic check_write();
    logic [63:0] old_word;
    logic [63:0] new_word;
    int          part;
    old_word = memory[wr_row][wr_word];
    new_word = old_word;
    write_count++;
    if (wr_half !== expected_half || wr_word >= 60 || wr_mask == 8'h00) begin
      $display("ERROR: write of half %0d word %0d mask %h", wr_half, wr_word, wr_mask);
      bus_error = 1'b1;
      return;
    end
    for (int position = 0; position < 8; position++) begin
      if (wr_mask[position]) begin
        new_word[8*position +: 8] = wr_data[8*position +: 8];
        byte_written[wr_row][8*wr_word + position] = 1'b1;
        if (!erasures[wr_row] && (wr_data[8*position +: 8] == old_word[8*position +: 8])) begin
          $display("ERROR: row %0d word %0d byte %0d written with a zero error value", wr_row, wr_word, position);
          bus_error = 1'b1;
        end
      end
    end
    for (part = 0; part < 2; part++) begin
      if (wr_mask[4*part +: 4] != 4'h0) begin
        if (written[wr_row][wr_word][part]) begin
          $display("ERROR: row %0d word %0d patched twice", wr_row, wr_word);
          bus_error = 1'b1;
        end
        written[wr_row][wr_word][part] = 1'b1;
      end
    end
    if (LANES == 4 && wr_mask[3:0] != 4'h0 && wr_mask[7:4] != 4'h0) begin
      $display("ERROR: one write spans two groups");
      bus_error = 1'b1;
    end
    memory[wr_row][wr_word] = new_word;
  endtask

  // Evaluate in the field
  function automatic logic [7:0] inverse(input logic [7:0] value);
    return gf_inv_stage2(gf_inv_stage1(value));
  endfunction

  function automatic logic [7:0] evaluate(input logic [7:0] coefficient [12], input logic [7:0] point);
    logic [7:0] result;
    result = 8'h00;
    for (int index = 11; index >= 0; index--) begin
      result = gf_mul(result, point) ^ coefficient[index];
    end
    return result;
  endfunction

  // Encode RS(64,54) columns, row r the coefficient of x^(63-r)
  logic [7:0] generator [11];

  task automatic build_generator();
    logic [7:0] next [11];
    for (int index = 0; index < 11; index++) begin
      generator[index] = 8'h00;
    end
    generator[0] = 8'h01;
    for (int power = 0; power < 10; power++) begin
      for (int index = 0; index < 11; index++) begin
        next[index] = gf_mul(generator[index], gf_alpha_pow(power));
        if (index > 0) begin
          next[index] = next[index] ^ generator[index-1];
        end
      end
      generator = next;
    end
  endtask

  task automatic encode_column(input int column, input logic [63:0] zero_rows);
    logic [7:0] remainder [10];
    logic [7:0] feedback;
    for (int index = 0; index < 10; index++) begin
      remainder[index] = 8'h00;
    end
    for (int row = 0; row < 54; row++) begin
      golden[row][column] = zero_rows[row] ? 8'h00 : 8'($urandom_range(255));
      feedback = golden[row][column] ^ remainder[0];
      for (int index = 0; index < 9; index++) begin
        remainder[index] = remainder[index+1] ^ gf_mul(feedback, generator[9-index]);
      end
      remainder[9] = gf_mul(feedback, generator[0]);
    end
    for (int index = 0; index < 10; index++) begin
      golden[54+index][column] = remainder[index];
    end
  endtask

  // Decode errors and erasures as a reference, erased bytes taken as 0
  task automatic reference_decode(input int column, input logic [63:0] erased);
    logic [7:0] syndrome [10];
    logic [7:0] locator [12];
    logic [7:0] auxiliary [12];
    logic [7:0] updated [12];
    logic [7:0] odd_part [12];
    logic [7:0] evaluator [12];
    logic [7:0] scale;
    logic [7:0] discrepancy;
    logic [7:0] point;
    logic [7:0] value;
    int         erasure_count;
    int         length;
    int         roots;

    for (int row = 0; row < 64; row++) begin
      expected[row][column] = received[row][column];
      expected_write[row][column] = 1'b0;
    end
    expected_fail[column] = 1'b1;
    erasure_count = $countones(erased);
    if (erasure_count > 10) begin
      return;
    end

    for (int power = 0; power < 10; power++) begin
      syndrome[power] = 8'h00;
      for (int row = 0; row < 64; row++) begin
        syndrome[power] = gf_mul(syndrome[power], gf_alpha_pow(power)) ^ (erased[row] ? 8'h00 : received[row][column]);
      end
    end

    for (int index = 0; index < 12; index++) begin
      locator[index] = 8'h00;
    end
    locator[0] = 8'h01;
    for (int row = 0; row < 64; row++) begin
      if (erased[row]) begin
        for (int index = 11; index > 0; index--) begin
          locator[index] = locator[index] ^ gf_mul(gf_alpha_pow(63 - row), locator[index-1]);
        end
      end
    end
    auxiliary = locator;
    length = erasure_count;
    scale = 8'h01;

    for (int round = erasure_count + 1; round <= 10; round++) begin
      discrepancy = 8'h00;
      for (int index = 0; index < round; index++) begin
        discrepancy = discrepancy ^ gf_mul(locator[index], syndrome[round-1-index]);
      end
      for (int index = 0; index < 12; index++) begin
        updated[index] = gf_mul(scale, locator[index]);
        if (index > 0) begin
          updated[index] = updated[index] ^ gf_mul(discrepancy, auxiliary[index-1]);
        end
      end
      if (discrepancy != 8'h00 && 2 * length <= round - 1 + erasure_count) begin
        auxiliary = locator;
        length = round + erasure_count - length;
        scale = discrepancy;
      end else begin
        for (int index = 11; index > 0; index--) begin
          auxiliary[index] = auxiliary[index-1];
        end
        auxiliary[0] = 8'h00;
      end
      locator = updated;
    end

    roots = 0;
    for (int row = 0; row < 64; row++) begin
      if (evaluate(locator, inverse(gf_alpha_pow(63 - row))) == 8'h00) begin
        roots++;
      end
    end
    if (2 * (length - erasure_count) + erasure_count > 10 || roots != length) begin
      return;
    end

    for (int index = 0; index < 12; index++) begin
      evaluator[index] = 8'h00;
      odd_part[index] = (index % 2 == 1) ? locator[index] : 8'h00;
    end
    for (int index = 0; index < 10; index++) begin
      for (int term = 0; term <= index; term++) begin
        evaluator[index] = evaluator[index] ^ gf_mul(locator[term], syndrome[index-term]);
      end
    end
    expected_fail[column] = 1'b0;
    for (int row = 0; row < 64; row++) begin
      point = inverse(gf_alpha_pow(63 - row));
      value = 8'h00;
      if (evaluate(locator, point) == 8'h00) begin
        value = gf_mul(evaluate(evaluator, point), inverse(evaluate(odd_part, point)));
      end
      if (erased[row]) begin
        expected[row][column] = value;
        expected_write[row][column] = 1'b1;
      end else if (value != 8'h00) begin
        expected[row][column] = received[row][column] ^ value;
        expected_write[row][column] = 1'b1;
      end
    end
  endtask

  // Count checks
  int passed;
  int failed;
  int cycles;
  int stale_zero;
  int stale_equal;
  int stale_rows [6] = '{2, 11, 25, 38, 50, 60};

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endtask

  task automatic load_memory();
    for (int row = 0; row < 64; row++) begin
      for (int word = 0; word < 60; word++) begin
        for (int position = 0; position < 8; position++) begin
          memory[row][word][8*position +: 8] = received[row][8*word + position];
        end
        written[row][word][0] = 1'b0;
        written[row][word][1] = 1'b0;
      end
      for (int column = 0; column < 480; column++) begin
        byte_written[row][column] = 1'b0;
      end
    end
  endtask

  task automatic fresh_codewords();
    for (int column = 0; column < 480; column++) begin
      encode_column(column, 64'h0);
      for (int row = 0; row < 64; row++) begin
        received[row][column] = golden[row][column];
      end
    end
  endtask

  // Pick distinct rows outside the erasures
  task automatic pick_rows(input logic [63:0] avoid, input int count, output logic [63:0] picked);
    int row;
    picked = 64'h0;
    while ($countones(picked) < count) begin
      row = $urandom_range(63);
      if (!avoid[row]) begin
        picked[row] = 1'b1;
      end
    end
  endtask

  task automatic pick_erasures(input int count);
    pick_rows(64'h0, count, erasures);
  endtask

  // Corrupt erased rows in every column, with some bytes left intact
  task automatic corrupt_erasures(input int intact_percent);
    for (int column = 0; column < 480; column++) begin
      for (int row = 0; row < 64; row++) begin
        if (erasures[row] && $urandom_range(99) >= intact_percent) begin
          received[row][column] = 8'($urandom_range(255));
        end
      end
    end
  endtask

  task automatic corrupt_errors(input int column, input int count);
    logic [63:0] rows;
    pick_rows(erasures, count, rows);
    for (int row = 0; row < 64; row++) begin
      if (rows[row]) begin
        received[row][column] = received[row][column] ^ 8'($urandom_range(255, 1));
      end
    end
  endtask

  // Run one sweep and check it against the reference
  task automatic run_sweep(input string name, input int stall_percent);
    int expected_corrected;
    int expected_failed;
    int wrong_bytes;
    int wrong_flags;
    int wrong_writes;

    expected_half = 1'($urandom_range(1));
    read_percent = 100 - stall_percent;
    write_percent = 100 - stall_percent;
    load_memory();

    expected_corrected = 0;
    expected_failed = 0;
    for (int column = 0; column < 480; column++) begin
      reference_decode(column, erasures);
      if (expected_fail[column]) begin
        expected_failed++;
      end
      for (int row = 0; row < 64; row++) begin
        if (expected_write[row][column]) begin
          expected_corrected++;
        end
      end
    end

    write_count = 0;
    read_count = 0;
    corrected_sum = 0;
    failed_sum = 0;
    done_count = 0;
    bus_error = 1'b0;

    @(negedge clk);
    half = expected_half;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (done !== 1'b1 && cycles < SWEEP_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);

    wrong_bytes = 0;
    wrong_flags = 0;
    wrong_writes = 0;
    for (int column = 0; column < 480; column++) begin
      if (column_fail[column] !== expected_fail[column]) begin
        wrong_flags++;
      end
      for (int row = 0; row < 64; row++) begin
        if (memory[row][column / 8][8*(column % 8) +: 8] !== expected[row][column]) begin
          wrong_bytes++;
        end
        if (byte_written[row][column] != expected_write[row][column]) begin
          wrong_writes++;
        end
      end
    end

    $display("%s: f=%0d, %0d cycles, %0d reads, %0d writes, %0d corrected bytes, %0d failed columns",
             name, $countones(erasures), cycles, read_count, write_count, corrected_sum, failed_sum);
    check(done_count == 1, $sformatf("%s: done pulsed %0d times", name, done_count));
    check(!bus_error, $sformatf("%s: bus protocol error", name));
    check(wrong_bytes == 0, $sformatf("%s: %0d bytes differ from the reference", name, wrong_bytes));
    check(wrong_flags == 0, $sformatf("%s: %0d column_fail bits differ", name, wrong_flags));
    check(wrong_writes == 0, $sformatf("%s: %0d bytes written or left against the reference", name, wrong_writes));
    check(corrected_sum == expected_corrected, $sformatf("%s: corrected count %0d, expected %0d", name, corrected_sum, expected_corrected));
    check(failed_sum == expected_failed, $sformatf("%s: failed count %0d, expected %0d", name, failed_sum, expected_failed));
    check(rd_valid === 1'b0 && wr_valid === 1'b0, $sformatf("%s: requests after done", name));
  endtask

  // Check that columns within capability come back as encoded
  task automatic check_restored(input string name);
    int wrong;
    wrong = 0;
    for (int column = 0; column < 480; column++) begin
      for (int row = 0; row < 64; row++) begin
        if (memory[row][column / 8][8*(column % 8) +: 8] !== golden[row][column]) begin
          wrong++;
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d bytes not restored", name, wrong));
  endtask

  // Abort a sweep part way and check that the decoder goes quiet
  task automatic run_cleared(input string name, input int after);
    int busy;
    expected_half = 1'b0;
    read_percent = 80;
    write_percent = 80;
    load_memory();
    done_count = 0;
    bus_error = 1'b0;
    @(negedge clk);
    half = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (after) @(negedge clk);
    clear = 1'b1;
    repeat (3) @(negedge clk);
    clear = 1'b0;
    busy = 0;
    repeat (200) begin
      @(negedge clk);
      if (rd_valid || wr_valid || done) begin
        busy++;
      end
    end
    $display("%s: cleared after %0d cycles", name, after);
    check(busy == 0, $sformatf("%s: %0d busy cycles after clear", name, busy));
    check(done_count == 0, $sformatf("%s: done after clear", name));
    check(!bus_error, $sformatf("%s: bus protocol error", name));
  endtask

  initial begin
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    clear = 1'b0;
    start = 1'b0;
    half = 1'b0;
    erasures = 64'h0;
    read_percent = 100;
    write_percent = 100;
    return_valid = '0;
    return_data = '0;
    build_generator();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    $display("C2 decoder bench, %0d lanes", LANES);

    // Sweep a clean half at full rate
    fresh_codewords();
    erasures = 64'h0;
    run_sweep("clean", 0);
    check(write_count == 0, "clean: patch writes on clean data");
    check(cycles <= 64 * GROUPS + 160, $sformatf("clean: sweep took %0d cycles", cycles));
    $display("FIGURE c2_clean_cycles %0d", cycles);

    // Correct ten erasures in every column
    fresh_codewords();
    pick_erasures(10);
    corrupt_erasures(10);
    run_sweep("ten erasures", 0);
    check_restored("ten erasures");
    $display("FIGURE c2_erasure_cycles %0d", cycles);

    // Correct ten erasures on the rows that the search visits first
    fresh_codewords();
    erasures = (LANES == 8) ? 64'hFFC0_0000_0000_0000 : 64'h0000_0000_0000_03FF;
    corrupt_erasures(0);
    run_sweep("ten erasures searched first", 0);
    check_restored("ten erasures searched first");
    $display("FIGURE c2_early_erasure_cycles %0d", cycles);

    // Write erased bytes that decode to zero or already hold their value
    erasures = 64'h0;
    foreach (stale_rows[index]) begin
      erasures[stale_rows[index]] = 1'b1;
    end
    for (int column = 0; column < 480; column++) begin
      encode_column(column, (column % 3 == 0) ? erasures : 64'h0);
      for (int row = 0; row < 64; row++) begin
        received[row][column] = golden[row][column];
        if (erasures[row] && (column % 3 != 1)) begin
          received[row][column] = 8'($urandom_range(255, 1));
        end
      end
      if (column % 2 == 0) begin
        corrupt_errors(column, 2);
      end
    end
    run_sweep("stale erased bytes", 10);
    check_restored("stale erased bytes");
    stale_zero = 0;
    stale_equal = 0;
    for (int column = 0; column < 480; column++) begin
      for (int row = 0; row < 64; row++) begin
        if (erasures[row] && byte_written[row][column] && (golden[row][column] == 8'h00) && (received[row][column] != 8'h00)) begin
          stale_zero++;
        end
        if (erasures[row] && byte_written[row][column] && (column % 3 == 1)) begin
          stale_equal++;
        end
      end
    end
    $display("stale erased bytes: %0d written as zero over stale data, %0d written unchanged", stale_zero, stale_equal);
    check(stale_zero >= 800, $sformatf("stale erased bytes: %0d zero bytes written, expected at least 800", stale_zero));
    check(stale_equal == 960, $sformatf("stale erased bytes: %0d unchanged bytes written, expected 960", stale_equal));

    // Correct six erasures and two errors in every column
    fresh_codewords();
    pick_erasures(6);
    corrupt_erasures(10);
    for (int column = 0; column < 480; column++) begin
      corrupt_errors(column, 2);
    end
    run_sweep("six erasures, two errors", 0);
    check_restored("six erasures, two errors");
    $display("FIGURE c2_mixed_cycles %0d", cycles);

    // Correct five errors in every column
    fresh_codewords();
    erasures = 64'h0;
    for (int column = 0; column < 480; column++) begin
      corrupt_errors(column, 5);
    end
    run_sweep("five errors", 0);
    check_restored("five errors");
    $display("FIGURE c2_error_cycles %0d", cycles);

    // Correct random loads within capability, with stalls
    for (int trial = 0; trial < 4; trial++) begin
      fresh_codewords();
      pick_erasures($urandom_range(10));
      corrupt_erasures(30);
      for (int column = 0; column < 480; column++) begin
        corrupt_errors(column, $urandom_range((10 - $countones(erasures)) / 2));
      end
      run_sweep($sformatf("random %0d", trial), 30);
      check_restored($sformatf("random %0d", trial));
    end

    // Go beyond capability, so that some columns miscorrect and some fail
    for (int trial = 0; trial < 4; trial++) begin
      fresh_codewords();
      pick_erasures($urandom_range(10));
      corrupt_erasures(20);
      for (int column = 0; column < 480; column++) begin
        corrupt_errors(column, $urandom_range(8));
      end
      run_sweep($sformatf("beyond %0d", trial), 25);
    end

    // Add errors to ten erasures in half the columns
    fresh_codewords();
    pick_erasures(10);
    corrupt_erasures(0);
    for (int column = 0; column < 480; column = column + 2) begin
      corrupt_errors(column, 1);
    end
    run_sweep("ten erasures and errors", 20);

    // Fail every column with eleven erasures
    fresh_codewords();
    pick_erasures(11);
    corrupt_erasures(0);
    run_sweep("eleven erasures", 10);
    check(write_count == 0, "eleven erasures: patch writes");
    check(column_fail == '1, "eleven erasures: a column not failed");

    // Clear in mid-sweep, then run a full sweep
    fresh_codewords();
    pick_erasures(4);
    corrupt_erasures(0);
    for (int column = 0; column < 480; column++) begin
      corrupt_errors(column, 3);
    end
    run_cleared("clear early", 50);
    run_cleared("clear late", 2500);
    run_sweep("after clear", 20);
    check_restored("after clear");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("C2 decoder bench failed");
    end
    $finish;
  end

endmodule
