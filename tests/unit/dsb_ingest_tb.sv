// Ingest unit testbench
module dsb_ingest_tb;


  logic         clk;
  logic         rst_n;
  logic         clear;
  logic [127:0] lane_data;
  logic [15:0]  lane_valid;
  logic [15:0]  lane_start;
  logic         hdr_valid;
  logic         hdr_good;
  logic [7:0]   hdr_sds;
  logic [5:0]   hdr_row;
  logic         hdr_accept;
  logic         hdr_half;
  logic         rel_valid;
  logic         rel_half;
  logic [5:0]   rel_row;
  logic [1:0]   half_open;
  logic         lane_active;
  logic         wr_valid;
  logic         wr_ready;
  logic         wr_half;
  logic [5:0]   wr_row;
  logic [5:0]   wr_word;
  logic [63:0]  wr_data;
  logic [1:0][4:0] land_count;
  logic         written_valid;
  logic         written_half;
  logic [5:0]   written_row;
  logic         ev_header_error;

  dsb_ingest u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_start      (lane_start),
    .hdr_valid       (hdr_valid),
    .hdr_good        (hdr_good),
    .hdr_sds         (hdr_sds),
    .hdr_row         (hdr_row),
    .hdr_accept      (hdr_accept),
    .hdr_half        (hdr_half),
    .rel_valid       (rel_valid),
    .rel_half        (rel_half),
    .rel_row         (rel_row),
    .half_open       (half_open),
    .lane_active     (lane_active),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_half         (wr_half),
    .wr_row          (wr_row),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .land_count      (land_count),
    .written_valid   (written_valid),
    .written_half    (written_half),
    .written_row     (written_row),
    .ev_header_error (ev_header_error)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL: %s", message);
    end
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // Lane drivers
  logic [7:0] drive_data [16];
  logic       drive_valid [16];
  logic       drive_start [16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_data[8*lane +: 8] = drive_data[lane];
      lane_valid[lane] = drive_valid[lane];
      lane_start[lane] = drive_start[lane];
    end
  end

  // Reference CRC-8, bit by bit
  function automatic logic [7:0] crc8(input logic [7:0] bytes [], input int count);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 0; index < count; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (crc[7] ^ bytes[index][bit_index]) begin
          crc = {crc[6:0], 1'b0} ^ 8'h07;
        end else begin
          crc = {crc[6:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

  // Row content
  function automatic logic [7:0] row_byte(input int sds, input int row, input int k);
    return 8'((k * 37) + (row * 101) + (sds * 59) + ((k * k) >> 3));
  endfunction

  function automatic logic [63:0] row_word(input int sds, input int row, input int word);
    logic [63:0] value;
    for (int index = 0; index < 8; index++) begin
      value[8*index +: 8] = row_byte(sds, row, 8 * word + index);
    end
    return value;
  endfunction

  typedef enum int {
    HEADER_GOOD,
    HEADER_BAD_CRC,
    HEADER_BAD_BIT7,
    HEADER_BAD_BIT6,
    HEADER_BAD_BYTE2
  } header_kind_t;

  // Build a pair of header and row bytes
  function automatic void make_pair(input int sds, input int row, input header_kind_t kind, ref logic [7:0] bytes [484]);
    logic [7:0] header [];
    header = new[3];
    header[0] = 8'(sds);
    header[1] = {2'b00, 6'(row)};
    header[2] = 8'h00;
    if (kind == HEADER_BAD_BIT7) begin
      header[1][7] = 1'b1;
    end
    if (kind == HEADER_BAD_BIT6) begin
      header[1][6] = 1'b1;
    end
    if (kind == HEADER_BAD_BYTE2) begin
      header[2] = 8'h10;
    end
    bytes[0] = header[0];
    bytes[1] = header[1];
    bytes[2] = header[2];
    bytes[3] = crc8(header, 3);
    if (kind == HEADER_BAD_CRC) begin
      bytes[3] = bytes[3] ^ 8'h01;
    end
    for (int k = 0; k < 480; k++) begin
      bytes[4 + k] = row_byte(sds, row, k);
    end
  endfunction

  // Send the first count bytes of a pair, one byte every gap cycles
  task automatic send_pair(input int lane, input int sds, input int row, input header_kind_t kind, input int count, input int gap);
    logic [7:0] bytes [484];
    make_pair(sds, row, kind, bytes);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      drive_data[lane] = bytes[index];
      drive_valid[lane] = 1'b1;
      drive_start[lane] = (index == 0);
      @(negedge clk);
      drive_valid[lane] = 1'b0;
      drive_start[lane] = 1'b0;
      drive_data[lane] = 8'($urandom);
      repeat (gap - 2) @(negedge clk);
    end
  endtask

  // Sequencer model: accept good headers into half sds[0] while it is open,
  // and with claims on, only rows that no accepted pair holds
  bit model_accept = 1'b1;
  bit model_claims = 1'b0;
  bit claimed [2][64];
  int duplicates = 0;
  logic row_held;

  assign hdr_half = hdr_sds[0];
  assign row_held = model_claims && claimed[hdr_sds[0]][hdr_row];
  assign hdr_accept = hdr_valid && hdr_good && model_accept && !clear && half_open[hdr_sds[0]] && !row_held;

  always @(posedge clk) begin
    if (rst_n && model_claims) begin
      if (rel_valid) begin
        claimed[rel_half][rel_row] <= 1'b0;
      end
      if (hdr_accept) begin
        claimed[hdr_half][hdr_row] <= 1'b1;
      end
      if (hdr_valid && hdr_good && row_held) begin
        duplicates++;
      end
    end
  end

  typedef struct {
    bit good;
    int sds;
    int row;
    bit accepted;
    bit during_clear;
  } offer_t;

  offer_t offers [$];
  int header_errors = 0;

  function automatic int offer_count(input int row, input bit during_clear);
    int count;
    count = 0;
    foreach (offers[index]) begin
      if ((offers[index].row == row) && (offers[index].during_clear == during_clear)) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (rst_n && hdr_valid) begin
      offers.push_back('{hdr_good, int'(hdr_sds), int'(hdr_row), hdr_accept, clear});
    end
    if (rst_n && ev_header_error) begin
      header_errors++;
    end
  end

  // Write port model with random ready, stopped while clear is high
  int ready_percent = 70;

  always @(negedge clk) begin
    wr_ready = !clear && (($urandom % 100) < ready_percent);
  end

  int tag [2][64];
  int next_word [2][64];
  int landed [2][64];
  int writes [2][64];
  int landings = 0;
  int write_errors = 0;

  function automatic void expect_row(input int half, input int row, input int sds);
    tag[half][row] = sds;
    next_word[half][row] = 0;
    landed[half][row] = 0;
    writes[half][row] = 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && wr_valid && wr_ready) begin
      if (tag[wr_half][wr_row] < 0) begin
        write_errors++;
        $error("FAIL: write to half %0d row %0d, which expects none", wr_half, wr_row);
      end else begin
        if (wr_word != 6'(next_word[wr_half][wr_row])) begin
          write_errors++;
          $error("FAIL: half %0d row %0d word %0d written, expected word %0d", wr_half, wr_row, wr_word, next_word[wr_half][wr_row]);
        end
        if (wr_data != row_word(tag[wr_half][wr_row], wr_row, wr_word)) begin
          write_errors++;
          $error("FAIL: half %0d row %0d word %0d data %h, expected %h", wr_half, wr_row, wr_word, wr_data, row_word(tag[wr_half][wr_row], wr_row, wr_word));
        end
        next_word[wr_half][wr_row] = int'(wr_word) + 1;
      end
      writes[wr_half][wr_row]++;
    end
    if (rst_n && written_valid) begin
      landings++;
      if ((tag[written_half][written_row] < 0) || (next_word[written_half][written_row] != 60)) begin
        write_errors++;
        $error("FAIL: half %0d row %0d landed after %0d words", written_half, written_row, next_word[written_half][written_row]);
      end
      landed[written_half][written_row]++;
    end
  end

  // Lane activity follows lane_valid by one cycle
  logic [15:0] valid_before;
  int activity_errors = 0;

  always @(posedge clk) begin
    if (rst_n && (lane_active != (|valid_before))) begin
      activity_errors++;
    end
    valid_before <= lane_valid;
  end

  task automatic wait_quiet();
    repeat (200) @(posedge clk);
  endtask

  function automatic void forbid_all();
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 64; row++) begin
        tag[half][row] = -1;
        next_word[half][row] = 0;
        landed[half][row] = 0;
        writes[half][row] = 0;
      end
    end
  endfunction

  // Tests
  initial begin
    logic [7:0] check_bytes [];
    int offers_before;
    int errors_before;
    int writes_at_event;
    int skew [16];
    int lanes_done;

    for (int lane = 0; lane < 16; lane++) begin
      drive_data[lane] = 8'h00;
      drive_valid[lane] = 1'b0;
      drive_start[lane] = 1'b0;
    end
    clear = 1'b0;
    half_open = 2'b11;
    forbid_all();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("test: reference CRC");
    check_bytes = new[9];
    for (int index = 0; index < 9; index++) begin
      check_bytes[index] = 8'h31 + 8'(index);
    end
    check(crc8(check_bytes, 9) == 8'hF4, "CRC-8 of 123456789 is F4");

    $display("test: good header and packing order");
    expect_row(0, 5, 8'h12);
    send_pair(0, 8'h12, 5, HEADER_GOOD, 484, 8);
    wait_quiet();
    check(offers.size() == 1, "one header offered");
    check(offers[0].good && (offers[0].sds == 8'h12) && (offers[0].row == 5) && offers[0].accepted, "header fields and CRC");
    check(landed[0][5] == 1, "row 5 landed once");
    check(writes[0][5] == 60, "row 5 written as 60 words");

    $display("test: bad headers");
    offers.delete();
    errors_before = header_errors;
    fork
      send_pair(1, 8'h13, 10, HEADER_BAD_CRC, 484, 8);
      send_pair(2, 8'h13, 11, HEADER_BAD_BIT7, 484, 8);
      send_pair(3, 8'h13, 12, HEADER_BAD_BIT6, 484, 8);
      send_pair(4, 8'h13, 13, HEADER_BAD_BYTE2, 484, 8);
    join
    wait_quiet();
    check(offers.size() == 4, "four bad headers offered");
    for (int index = 0; index < offers.size(); index++) begin
      check(!offers[index].good, "bad header flagged");
    end
    check(header_errors - errors_before == 4, "four header errors counted");

    $display("test: random headers");
    offers.delete();
    errors_before = header_errors;
    for (int trial = 0; trial < 24; trial++) begin
      int sds;
      int row;
      int corrupt;
      sds = $urandom % 256;
      row = $urandom % 64;
      corrupt = $urandom % 2;
      send_pair(trial % 16, sds, row, corrupt ? HEADER_BAD_CRC : HEADER_GOOD, 4, 8);
      repeat (20) @(posedge clk);
      check(offers.size() == 1, "one header offered");
      if (offers.size() == 1) begin
        check(offers[0].good == !corrupt, $sformatf("sds %0d row %0d good %0d", sds, row, !corrupt));
        check((offers[0].sds == sds) && (offers[0].row == row), "header fields");
      end
      offers.delete();
    end
    check(header_errors - errors_before > 0, "random header errors counted");

    $display("test: dropped header");
    model_accept = 1'b0;
    offers.delete();
    send_pair(5, 8'h21, 20, HEADER_GOOD, 484, 8);
    wait_quiet();
    model_accept = 1'b1;
    check((offers.size() == 1) && offers[0].good && !offers[0].accepted, "header offered and dropped");
    check(writes[1][20] == 0, "no write for a dropped pair");

    $display("test: lane_start mid-pair");
    expect_row(1, 21, 8'h21);
    expect_row(1, 22, 8'h21);
    expect_row(1, 23, 8'h21);
    send_pair(6, 8'h21, 21, HEADER_GOOD, 204, 8);
    send_pair(6, 8'h21, 22, HEADER_GOOD, 2, 8);
    send_pair(6, 8'h21, 23, HEADER_GOOD, 484, 8);
    wait_quiet();
    check(landed[1][21] == 0, "row cut by lane_start does not land");
    check(writes[1][21] == 25, "cut row wrote its 25 whole words");
    check(writes[1][22] == 0, "header cut by lane_start writes nothing");
    check(landed[1][23] == 1, "following pair lands");

    $display("test: abandonment when half_open falls");
    expect_row(1, 30, 8'h31);
    fork
      send_pair(7, 8'h31, 30, HEADER_GOOD, 484, 8);
      begin
        repeat (1200) @(posedge clk);
        @(negedge clk);
        half_open[1] = 1'b0;
        writes_at_event = writes[1][30];
      end
    join
    wait_quiet();
    check(landed[1][30] == 0, "abandoned row does not land");
    check(writes[1][30] - writes_at_event <= 1, "at most the word in the port after the close");
    half_open[1] = 1'b1;
    expect_row(1, 31, 8'h31);
    send_pair(7, 8'h31, 31, HEADER_GOOD, 484, 8);
    wait_quiet();
    check(landed[1][31] == 1, "next pair after reopening lands");

    $display("test: clear");
    offers.delete();
    expect_row(0, 40, 8'h40);
    expect_row(0, 41, 8'h40);
    fork
      send_pair(8, 8'h40, 40, HEADER_GOOD, 484, 8);
      begin
        repeat (1000) @(posedge clk);
        @(negedge clk);
        clear = 1'b1;
        writes_at_event = writes[0][40];
        repeat (400) @(negedge clk);
        clear = 1'b0;
      end
      begin
        repeat (1100) @(posedge clk);
        send_pair(9, 8'h40, 41, HEADER_GOOD, 484, 8);
      end
      begin
        repeat (1380) @(posedge clk);
        send_pair(10, 8'h40, 42, HEADER_GOOD, 484, 8);
      end
    join
    wait_quiet();
    check(landed[0][40] == 0, "row cleared mid-pair does not land");
    check(writes[0][40] == writes_at_event, "no write after clear");
    check(landed[0][41] == 0, "pair begun during clear does not land");
    check(writes[0][41] == 0, "pair begun during clear writes nothing");
    check(offer_count(41, 1'b1) == 1, "header during clear offered to be dropped");
    check(offer_count(42, 1'b0) + offer_count(42, 1'b1) == 0, "header begun in clear and ending after it is withheld");
    check(writes[0][42] == 0, "pair begun in clear and ending after it writes nothing");
    expect_row(0, 43, 8'h40);
    send_pair(8, 8'h40, 43, HEADER_GOOD, 484, 8);
    wait_quiet();
    check(landed[0][43] == 1, "lane works after clear");

    $display("test: clear falling around a header");
    for (int delay = 16; delay <= 40; delay++) begin
      offers.delete();
      @(negedge clk);
      clear = 1'b1;
      fork
        send_pair(11, 8'h44, 50, HEADER_GOOD, 4, 8);
        begin
          repeat (delay) @(negedge clk);
          clear = 1'b0;
        end
      join
      repeat (20) @(posedge clk);
      check(offer_count(50, 1'b0) == 0, $sformatf("header begun in clear not offered after it, clear for %0d cycles", delay));
    end

    $display("test: header waits for the held word");
    expect_row(0, 44, 8'h44);
    expect_row(0, 45, 8'h44);
    fork
      begin
        send_pair(12, 8'h44, 44, HEADER_GOOD, 484, 8);
        send_pair(12, 8'h44, 45, HEADER_GOOD, 484, 8);
      end
      begin
        wait (next_word[0][44] == 58);
        @(negedge clk);
        ready_percent = 0;
        repeat (180) @(negedge clk);
        ready_percent = 70;
      end
    join
    wait_quiet();
    check((landed[0][44] == 1) && (landed[0][45] == 1), "both rows land across a long stall");

    $display("test: 16 lanes at full rate with 64 cycles of skew");
    forbid_all();
    landings = 0;
    for (int lane = 0; lane < 16; lane++) begin
      skew[lane] = $urandom % 65;
      for (int pair = 0; pair < 4; pair++) begin
        expect_row(0, 16 * pair + lane, 8'h50);
        expect_row(1, 16 * pair + lane, 8'h51);
      end
    end
    skew[$urandom % 16] = 0;
    skew[$urandom % 16] = 64;
    lanes_done = 0;
    for (int lane = 0; lane < 16; lane++) begin
      fork
        automatic int lane_index = lane;
        begin
          repeat (skew[lane_index]) @(posedge clk);
          for (int pair = 0; pair < 8; pair++) begin
            send_pair(lane_index, (pair < 4) ? 8'h50 : 8'h51, 16 * (pair % 4) + lane_index, HEADER_GOOD, 484, 8);
          end
          lanes_done++;
        end
      join_none
    end
    wait (lanes_done == 16);
    wait_quiet();
    check(landings == 128, $sformatf("128 rows landed, saw %0d", landings));
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 64; row++) begin
        check(landed[half][row] == 1, $sformatf("half %0d row %0d landed once", half, row));
      end
    end

    $display("test: header for a row that another lane has just abandoned");
    forbid_all();
    expect_row(0, 60, 8'h60);
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 64; row++) begin
        claimed[half][row] = 1'b0;
      end
    end
    model_claims = 1'b1;
    duplicates = 0;
    offers.delete();
    send_pair(8, 8'h60, 60, HEADER_GOOD, 100, 8);
    check((offers.size() == 1) && offers[0].accepted, "lane 8 holds row 60");
    offers.delete();

    // Lanes 9 to 6 and lane 7, with its copy of row 60, finish headers in
    // the cycle in which lane 8 restarts, so the release of row 60 waits
    // behind 15 headers unless it is served first
    lanes_done = 0;
    fork
      for (int lane = 0; lane < 16; lane++) begin
        if ((lane != 7) && (lane != 8)) begin
          fork
            automatic int other = lane;
            begin
              send_pair(other, 8'h60, other, HEADER_GOOD, 4, 8);
              lanes_done++;
            end
          join_none
        end
      end
      send_pair(7, 8'h60, 60, HEADER_GOOD, 4, 8);
      begin
        repeat (24) @(negedge clk);
        send_pair(8, 8'h60, 61, HEADER_BAD_CRC, 4, 8);
      end
    join
    wait (lanes_done == 14);
    repeat (60) @(posedge clk);
    check(offer_count(60, 1'b0) == 1, "copy of row 60 offered once");
    foreach (offers[index]) begin
      if (offers[index].row == 60) begin
        check(offers[index].accepted, "copy of row 60 ending with the abandoning lane_start is accepted");
      end
    end
    check(duplicates == 0, $sformatf("no duplicate after the release, saw %0d", duplicates));
    model_claims = 1'b0;

    check(write_errors == 0, $sformatf("write port model saw %0d errors", write_errors));
    check(activity_errors == 0, "lane_active follows lane_valid");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
