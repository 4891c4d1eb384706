// Streamer unit testbench
`timescale 1ns/1ps

module dsb_streamer_tb;

  localparam int BEATS = 3840;

  // A read taken at edge k reaches the port register at edge k+5, so the
  // bench first sees the beat at edge k+6
  localparam int PORT_EDGES = 6;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_BURST,
    READY_ALTERNATE
  } ready_mode_t;

  logic         clk;
  logic         rst_n;
  logic         stop;
  logic         start;
  logic         half;
  logic [7:0]   sds;
  logic         done;
  logic         idle;
  logic [479:0] column_fail;
  logic         rd_valid;
  logic         rd_ready;
  logic         rd_half;
  logic [5:0]   rd_row;
  logic [5:0]   rd_word;
  logic         rdata_valid;
  logic [63:0]  rdata;
  logic [63:0]  axis_tdata;
  logic         axis_tvalid;
  logic         axis_tlast;
  logic [7:0]   axis_tuser;
  logic [7:0]   axis_tid;
  logic         axis_tready;
  logic         ev_packet;

  dsb_streamer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .start       (start),
    .half        (half),
    .sds         (sds),
    .done        (done),
    .idle        (idle),
    .column_fail (column_fail),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_half     (rd_half),
    .rd_row      (rd_row),
    .rd_word     (rd_word),
    .rdata_valid (rdata_valid),
    .rdata       (rdata),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tlast  (axis_tlast),
    .axis_tuser  (axis_tuser),
    .axis_tid    (axis_tid),
    .axis_tready (axis_tready),
    .ev_packet   (ev_packet)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Bench state
  int          cycle;
  int          passed;
  int          failed;
  int          packet_number;
  logic [479:0] packet_fail;
  logic [7:0]  packet_sds;
  logic        packet_half;
  ready_mode_t ready_mode;
  int          ready_percent;
  int          read_percent;
  int          burst_left;
  bit          check_latency;

  // Read model and monitor state
  logic [4:0]  return_valid;
  logic [63:0] return_data [5];
  logic        read_draw;
  int          reads_taken;
  int          take_edge [BEATS];
  int          beat_index;
  int          sent_count;
  int          done_count;
  int          outstanding_most;
  int          first_beat_edge;
  int          last_beat_edge;
  int          start_edge;
  bit          stopping;
  int          allowed_data;
  bit          expect_close;
  bit          closed;
  bit          previous_valid;
  bit          previous_stall;
  logic [63:0] previous_data;
  logic [7:0]  previous_user;
  logic [7:0]  previous_id;
  logic        previous_last;
  bit          previous_end;
  bit          previous_done;
  bit          finishing_beat;

  // Coverage of the stop cases
  int stops_closed;
  int stops_empty;
  int stops_after_last;
  int stops_finishing;

  function automatic logic [63:0] pattern(int number, logic half_bit, logic [5:0] row, logic [5:0] word);
    logic [31:0] hash;
    hash = 32'(number) * 32'h9E3779B1 ^ {20'd0, row, word} * 32'h85EBCA77;
    return {16'(number), 7'd0, half_bit, 2'd0, row, 2'd0, word, hash[23:0]};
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

  assign rd_ready = ~stop & read_draw;
  assign rdata_valid = return_valid[4];
  assign rdata = return_valid[4] ? return_data[4] : 64'bx;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      axis_tready <= 1'b0;
      read_draw <= 1'b0;
      previous_stall = 0;
      previous_end = 0;
      previous_done = 0;
    end else begin
      bit handshake;
      bit streaming;
      bit read_taken;
      int word_index;
      cycle++;
      if (start) begin
        start_edge = cycle;
      end
      handshake = axis_tvalid && axis_tready;
      read_taken = rd_valid && rd_ready;

      // Check AXI4-Stream holding
      if (previous_stall) begin
        check(axis_tvalid === 1'b1, "tvalid fell without a handshake");
        check(axis_tdata === previous_data && axis_tuser === previous_user
              && axis_tid === previous_id && axis_tlast === previous_last, "payload changed while stalled");
      end

      // Check the packet event after each tlast beat, and done only after
      // a tlast beat taken before the stop was seen
      check(ev_packet === previous_end, $sformatf("ev_packet %b, expected %b", ev_packet, previous_end));
      check(done === previous_done, $sformatf("done %b, expected %b", done, previous_done));
      if (ev_packet) begin
        done_count++;
      end
      streaming = !stopping;

      // Note the state when stop is first seen
      if (stop && !stopping) begin
        stopping = 1;
        allowed_data = (axis_tvalid && beat_index < BEATS) ? 1 : 0;
        finishing_beat = (allowed_data == 1);
        expect_close = (sent_count > 0 || axis_tvalid) && beat_index < BEATS
                       && !(axis_tvalid && axis_tlast);
        closed = 0;
      end

      // Check each new beat's latency
      if (axis_tvalid && !previous_stall && check_latency && !stopping && beat_index < BEATS) begin
        check(cycle - take_edge[beat_index] == PORT_EDGES,
              $sformatf("beat %0d reached the port %0d edges after its read", beat_index, cycle - take_edge[beat_index]));
      end

      // Check every beat taken
      if (handshake) begin
        if (beat_index == 0) begin
          first_beat_edge = cycle;
        end
        last_beat_edge = cycle;
        check(idle === 1'b0, "idle during a packet");
        if (!stopping || allowed_data > 0) begin
          if (stopping) begin
            allowed_data--;
          end
          check(beat_index < BEATS, "beat after the packet");
          word_index = beat_index % 60;
          check(axis_tdata === pattern(packet_number, packet_half, 6'(beat_index / 60), 6'(word_index)),
                $sformatf("beat %0d data %h", beat_index, axis_tdata));
          check(axis_tuser === packet_fail[8*word_index +: 8], $sformatf("beat %0d tuser %h", beat_index, axis_tuser));
          check(axis_tid === packet_sds, $sformatf("beat %0d tid %h", beat_index, axis_tid));
          check(axis_tlast === (beat_index == BEATS - 1), $sformatf("beat %0d tlast %b", beat_index, axis_tlast));
          beat_index++;
          sent_count++;
        end else if (expect_close && !closed) begin
          check(axis_tdata === 64'd0 && axis_tuser === 8'hFF && axis_tlast === 1'b1 && axis_tid === packet_sds,
                $sformatf("closing beat %h %h %b %h", axis_tdata, axis_tuser, axis_tlast, axis_tid));
          closed = 1;
        end else begin
          check(0, "beat after stop");
        end
      end
      previous_end = handshake && axis_tlast;
      previous_done = previous_end && streaming;
      previous_stall = axis_tvalid && !axis_tready;
      previous_data = axis_tdata;
      previous_user = axis_tuser;
      previous_id = axis_tid;
      previous_last = axis_tlast;

      // Model the buffer read port
      if (read_taken) begin
        check(rd_half === packet_half, "read of the wrong half");
        check(reads_taken < BEATS && rd_row == 6'(reads_taken / 60) && rd_word == 6'(reads_taken % 60),
              $sformatf("read %0d of row %0d word %0d", reads_taken, rd_row, rd_word));
        if (reads_taken < BEATS) begin
          take_edge[reads_taken] = cycle;
        end
        reads_taken++;
      end
      if (reads_taken - sent_count > outstanding_most && !stopping) begin
        outstanding_most = reads_taken - sent_count;
      end
      return_valid <= {return_valid[3:0], read_taken};
      return_data[0] <= pattern(packet_number, rd_half, rd_row, rd_word);
      for (int i = 1; i < 5; i++) begin
        return_data[i] <= return_data[i - 1];
      end
      read_draw <= ($urandom_range(0, 99) < read_percent);

      // Drive tready
      case (ready_mode)
        READY_HIGH: axis_tready <= 1'b1;
        READY_RANDOM: axis_tready <= ($urandom_range(0, 99) < ready_percent);
        READY_ALTERNATE: axis_tready <= ~axis_tready;
        default: begin
          if (burst_left == 0) begin
            burst_left = $urandom_range(1, 40);
            axis_tready <= ($urandom_range(0, 99) < ready_percent);
          end else begin
            burst_left--;
          end
        end
      endcase
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (idle !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(idle === 1'b1, "streamer never became idle");
  endtask

  // Start a packet with fresh data, flags and number
  task automatic start_packet(ready_mode_t mode, int percent, int read_chance);
    wait_idle(1000);
    @(posedge clk);
    packet_number++;
    packet_half = 1'($urandom_range(0, 1));
    packet_sds = 8'($urandom());
    for (int i = 0; i < 15; i++) begin
      packet_fail[32*i +: 32] = $urandom() & $urandom();
    end
    ready_mode = mode;
    ready_percent = percent;
    read_percent = read_chance;
    beat_index = 0;
    sent_count = 0;
    reads_taken = 0;
    stopping = 0;
    expect_close = 0;
    closed = 0;
    done_count = 0;
    outstanding_most = 0;
    half <= packet_half;
    sds <= packet_sds;
    column_fail <= packet_fail;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    half <= 1'bx;
    sds <= 8'hxx;
  endtask

  // Send one packet, stopping it after stop_after cycles unless negative
  task automatic run_packet(ready_mode_t mode, int percent, int read_chance, int stop_after);
    int limit;
    start_packet(mode, percent, read_chance);
    if (stop_after >= 0) begin
      wait_cycles(stop_after);
      stop <= 1'b1;
      wait_cycles(2);
      wait_idle(100000);
      wait_cycles(10);
      check(closed == expect_close, $sformatf("closing beat sent %b, expected %b", closed, expect_close));
      check(done_count == ((beat_index == BEATS || closed) ? 1 : 0), $sformatf("%0d packet events", done_count));
      check(allowed_data == 0, "presented beat not finished after stop");
      stop <= 1'b0;
      stops_closed += closed;
      stops_empty += (sent_count == 0);
      stops_after_last += (beat_index == BEATS);
      stops_finishing += finishing_beat;
    end else begin
      limit = 0;
      while (beat_index < BEATS && limit < 200000) begin
        @(posedge clk);
        limit++;
      end
      wait_cycles(2);
      check(beat_index == BEATS, $sformatf("packet ended after %0d beats", beat_index));
      check(done_count == 1, $sformatf("%0d packet events", done_count));
      check(outstanding_most <= 7, $sformatf("%0d words outstanding", outstanding_most));
      wait_idle(100);
    end
  endtask

  initial begin
    int stop_points [12];
    rst_n = 1'b0;
    stop = 1'b0;
    start = 1'b0;
    half = 1'b0;
    sds = '0;
    column_fail = '0;
    cycle = 0;
    passed = 0;
    failed = 0;
    packet_number = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    read_percent = 100;
    burst_left = 0;
    check_latency = 0;
    beat_index = 0;
    sent_count = 0;
    stopping = 0;
    previous_stall = 0;
    previous_end = 0;
    previous_done = 0;
    finishing_beat = 0;
    stops_closed = 0;
    stops_empty = 0;
    stops_after_last = 0;
    stops_finishing = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(4);

    // Throughput and latency with tready high
    check_latency = 1;
    run_packet(READY_HIGH, 100, 100, -1);
    check_latency = 0;
    $display("throughput: %0d beats in %0d consecutive cycles, first beat %0d and tlast %0d cycles after the start cycle",
             BEATS, last_beat_edge - first_beat_edge + 1, first_beat_edge - start_edge, last_beat_edge - start_edge);
    check(last_beat_edge - first_beat_edge + 1 == BEATS, "beats not on consecutive cycles");
    check(last_beat_edge - start_edge <= BEATS + 8, "packet slower than one beat a cycle");

    // Back-pressure patterns
    $display("back-pressure: random, burst and alternating tready");
    run_packet(READY_RANDOM, 90, 100, -1);
    run_packet(READY_RANDOM, 50, 70, -1);
    run_packet(READY_RANDOM, 10, 100, -1);
    run_packet(READY_BURST, 50, 100, -1);
    run_packet(READY_BURST, 30, 60, -1);
    run_packet(READY_ALTERNATE, 0, 100, -1);
    run_packet(READY_RANDOM, 70, 30, -1);
    $display("back-pressure: %0d packets done", packet_number);

    // Stop before the first beat, mid-packet and around the last beat
    $display("stop: closing beats at chosen and random points");
    stop_points = '{0, 3, 6, 7, 8, 100, 1500, 3844, 3845, 3846, 3847, 3900};
    foreach (stop_points[i]) begin
      run_packet(READY_HIGH, 100, 100, stop_points[i]);
    end
    for (int i = 0; i < 12; i++) begin
      run_packet(READY_BURST, 40, 80, $urandom_range(0, 9000));
    end
    for (int i = 0; i < 6; i++) begin
      run_packet(READY_RANDOM, 20, 100, $urandom_range(0, 60));
    end
    $display("stop: %0d closed, %0d before any beat, %0d after the last beat, %0d finishing a presented beat",
             stops_closed, stops_empty, stops_after_last, stops_finishing);
    check(stops_closed > 0 && stops_empty > 0 && stops_after_last > 0 && stops_finishing > 0,
          "a stop case was not reached");

    // Stop while idle
    stop <= 1'b1;
    wait_cycles(20);
    check(axis_tvalid === 1'b0 && idle === 1'b1, "stop while idle moved the port");
    stop <= 1'b0;
    wait_cycles(2);

    // Reset in mid-packet
    $display("reset: core reset in mid-packet");
    start_packet(READY_RANDOM, 60, 100);
    wait_cycles(1200);
    check(beat_index > 0 && beat_index < BEATS, "packet not in progress before reset");
    rst_n <= 1'b0;
    wait_cycles(1);
    check(axis_tvalid === 1'b0, "tvalid high in reset");
    wait_cycles(3);
    rst_n <= 1'b1;
    wait_cycles(2);
    check(axis_tvalid === 1'b0 && idle === 1'b1, "streamer busy after reset");
    run_packet(READY_HIGH, 100, 100, -1);

    $display("%0d packets sent", packet_number);
    if (failed != 0) begin
      $error("streamer testbench failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
