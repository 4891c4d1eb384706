// Header after an abandoned pair

  // Lane 0 starts a pair for a row and cuts it short with a bad header while
  // lanes 1 to 14 send bad headers into the same arbitration cycles, so the
  // release of the row claim waits behind them. Lane 15 then sends a good
  // header for the same row, its last header byte offset cycles after the cut.
  // The row was never written, so that header must be accepted as a first copy.
  task automatic run_abandoned_pair(input int tid, input int first_row, input int offsets, input int packets);
    localparam int CUT_LANE = 0;
    localparam int COPY_LANE = 15;
    localparam int SHORT_PAIR = HEADER_BYTES + 8;
    longint cut;
    longint last;
    pair_t pair;
    logic [15:0] previous;
    logic [15:0] current;
    int found;
    string failed;

    // Keep the half open through the gaps between offsets
    expect_rows(tid, 64'h0);
    ring_write(REG_IDLE_LIMIT, 16'h0000);
    wait_ring(20);
    ring_read(REG_COUNTERS + DUPLICATE_ROWS, previous);
    found = 0;
    failed = "";

    for (int offset = 0; offset < offsets; offset++) begin
      @(posedge clk);
      cut = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_lanes.free_edge(lane) > cut) cut = u_lanes.free_edge(lane);
      end
      cut += BYTE_GAP * (SHORT_PAIR + 2) + 8;

      // Start the pair that will be abandoned
      pair = make_pair(CASE_CLEAN, first_row + offset, tid);
      pair.length = SHORT_PAIR;
      pair.start = cut - BYTE_GAP * (SHORT_PAIR + 2);
      void'(u_lanes.add_pair(CUT_LANE, pair));

      // Cut it with a bad header, and crowd the header arbiter at the same time
      pair = make_pair(CASE_CLEAN, 0, tid);
      pair.bad_crc = 1;
      pair.length = HEADER_BYTES;
      pair.start = cut;
      void'(u_lanes.add_pair(CUT_LANE, pair));
      for (int lane = CUT_LANE + 1; lane < COPY_LANE; lane++) begin
        pair.start = cut - BYTE_GAP * (HEADER_BYTES - 1);
        void'(u_lanes.add_pair(lane, pair));
      end

      // Send the second copy of the row
      pair = make_pair(CASE_CLEAN, first_row + offset, tid);
      pair.length = SHORT_PAIR;
      pair.start = cut + offset - BYTE_GAP * (HEADER_BYTES - 1);
      last = u_lanes.add_pair(COPY_LANE, pair);

      // See whether it was counted as a duplicate
      wait_edge(last + 20);
      wait_ring(20);
      ring_read(REG_COUNTERS + DUPLICATE_ROWS, current);
      if (current != previous) begin
        found++;
        failed = {failed, $sformatf(" %0d", offset)};
        progress($sformatf("headers: row %0d sent again %0d cycles after its pair was cut, counted as a duplicate",
                           first_row + offset, offset));
      end
      previous = current;
    end

    // Close the half, in which no row landed
    ring_write(REG_IDLE_LIMIT, 16'd4);
    wait_packets(packets, 40000, "headers abandoned pairs");

    if (found != 0) begin
      miss($sformatf("headers: a good header for an abandoned row was counted as a duplicate at %0d of %0d offsets (cycles%s)",
                     found, offsets, failed));
    end else begin
      progress($sformatf("headers: abandoned rows accepted again at all %0d offsets", offsets));
    end
  endtask
