// Track lane driver
`timescale 1ns/1ps
module dsb_lane_driver
  import dsb_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  output logic [127:0] lane_data,
  output logic [15:0]  lane_valid,
  output logic [15:0]  lane_start
);

  pair_t  lane_queue [LANES][$];
  int     lane_position [LANES];
  longint lane_free [LANES];

  // Last byte of each sub-dataset number, as sampled
  longint last_edge [int];
  longint last_any_edge = 0;

  initial begin
    lane_data = '0;
    lane_valid = '0;
    lane_start = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_position[lane] = 0;
      lane_free[lane] = 0;
    end
  end

  // Queue a pair no earlier than its own start and the lane's last byte
  function automatic longint add_pair(int lane, pair_t pair);
    longint earliest;
    earliest = lane_free[lane];
    if (earliest < cycle + 2) earliest = cycle + 2;
    if (pair.start < earliest) pair.start = earliest;
    lane_queue[lane].push_back(pair);
    lane_free[lane] = pair.start + BYTE_GAP * pair.length;
    return pair.start + BYTE_GAP * (pair.length - 1);
  endfunction

  function automatic longint free_edge(int lane);
    return (lane_free[lane] > cycle + 2) ? lane_free[lane] : cycle + 2;
  endfunction

  function automatic bit busy();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() != 0) return 1;
    end
    return 0;
  endfunction

  function automatic void flush();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_position[lane] = 0;
      lane_free[lane] = cycle + 2;
    end
  endfunction

  function automatic void forget_tid(int tid);
    if (last_edge.exists(tid)) last_edge.delete(tid);
  endfunction

  // Drive the bytes that the next edge samples
  always @(posedge clk) begin
    logic [127:0] data_next;
    logic [15:0] valid_next;
    logic [15:0] start_next;
    pair_t pair;
    longint due;
    valid_next = '0;
    start_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      data_next[lane * 8 +: 8] = random_word() & 8'hFF;
      if (lane_queue[lane].size() != 0) begin
        pair = lane_queue[lane][0];
        due = pair.start + BYTE_GAP * lane_position[lane];
        if (due < cycle + 1) begin
          miss($sformatf("lane %0d pair for row %0d fell behind its plan", lane, pair.row));
          void'(lane_queue[lane].pop_front());
          lane_position[lane] = 0;
        end else if (due == cycle + 1) begin
          valid_next[lane] = 1'b1;
          start_next[lane] = (lane_position[lane] == 0) && !pair.no_start;
          data_next[lane * 8 +: 8] = pair_byte(pair, lane_position[lane]);
          lane_position[lane]++;
          if (lane_position[lane] == pair.length) begin
            if (!last_edge.exists(pair.tid) || last_edge[pair.tid] < cycle + 1) begin
              last_edge[pair.tid] = cycle + 1;
            end
            last_any_edge = cycle + 1;
            void'(lane_queue[lane].pop_front());
            lane_position[lane] = 0;
          end
        end
      end
    end
    lane_data <= data_next;
    lane_valid <= valid_next;
    lane_start <= start_next;
  end

endmodule
