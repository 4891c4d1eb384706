// Node accesses against the trst_n window

  localparam int TRST_WINDOW_CYCLES = 4;

  // Accesses that the node takes from the TAP, each at its rising ring_clk edge
  bit          node_go_next = 0;
  logic [22:0] node_command_next = '0;
  realtime     node_access_time [$];
  logic [22:0] node_access_command [$];

  // Sample the access select half a cycle ahead, where every input of it is settled
  always @(negedge ring_clk) begin
    node_go_next = dut.u_ring.tap_go === 1'b1;
    node_command_next = {dut.tap_ring_write, dut.tap_ring_address, dut.tap_ring_wdata};
  end

  always @(posedge ring_clk) begin
    if (node_go_next) begin
      node_access_time.push_back($realtime);
      node_access_command.push_back(node_command_next);
    end
    node_go_next = 0;
  end

  // Node state at the end of the window
  logic [15:0] window_scratch;
  bit          window_busy;

  // How the cut accesses ended, for the summary
  int window_before = 0;
  int window_inside = 0;
  int window_dropped = 0;

  task automatic trst_window_open(input realtime reset_time);
    fork
      begin
        wait_until(reset_time + TRST_WINDOW_CYCLES * ring_period + 0.01);
        window_scratch = dut.u_ring.scratch_q;
        window_busy = dut.u_ring.tap_request_sync !== 1'b0 || dut.u_ring.tap_ack_q !== 1'b0;
      end
    join_none
  endtask

  // The node takes the issued command once or not at all, and only within
  // the window. SCRATCH at the end of the window must be the value that the
  // ring reads afterwards, and the handshake must be back at rest by then.
  function automatic string trst_window_judge(realtime reset_time, logic [22:0] issued_command, realtime issued_time,
                                              logic [22:0] next_command, logic [15:0] final_value);
    realtime window_end;
    realtime next_time;
    int taken;
    string problem;

    window_end = reset_time + TRST_WINDOW_CYCLES * ring_period + 0.01;
    taken = 0;
    problem = "";

    // Find the request of the first access after the reset
    next_time = FAR;
    for (int index = request_time.size() - 1; index >= 0 && request_time[index] > reset_time; index--) begin
      if (request_command[index] === next_command) next_time = request_time[index];
    end

    // Walk back over the accesses from the issued request to that one
    for (int index = node_access_time.size() - 1; index >= 0 && node_access_time[index] > issued_time; index--) begin
      if (node_access_time[index] > next_time) continue;
      if (node_access_time[index] > window_end) begin
        problem = {problem, (problem == "") ? "" : ", ",
                   $sformatf("node took 0x%06h %0.1f ns after trst_n fell, past the window", node_access_command[index], node_access_time[index] - reset_time)};
      end else if (node_access_command[index] !== issued_command) begin
        problem = {problem, (problem == "") ? "" : ", ",
                   $sformatf("node took 0x%06h in the window, not the issued 0x%06h", node_access_command[index], issued_command)};
      end else begin
        taken++;
        if (node_access_time[index] > reset_time) window_inside++;
        else window_before++;
      end
    end
    if (taken == 0) window_dropped++;
    if (taken > 1) problem = {problem, (problem == "") ? "" : ", ", $sformatf("node took the issued command %0d times", taken)};
    if (window_scratch !== final_value) begin
      problem = {problem, (problem == "") ? "" : ", ",
                 $sformatf("SCRATCH 0x%04h at the end of the window, 0x%04h afterwards", window_scratch, final_value)};
    end
    if (window_busy) problem = {problem, (problem == "") ? "" : ", ", "node handshake not at rest at the end of the window"};
    void'(outcome("trst_window", problem == ""));
    return problem;
  endfunction

  function automatic void trst_window_summary(string kind);
    progress($sformatf("tap_resets: %s, node took the issued write before trst_n in %0d cases, within the window in %0d, never in %0d",
                       kind, window_before, window_inside, window_dropped));
    window_before = 0;
    window_inside = 0;
    window_dropped = 0;
  endfunction
