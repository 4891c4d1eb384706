// Track lane ingest meter
`timescale 1ns/1ps
module dsb_lane_meter
  import dsb_tb_pkg::*;
(
  input  logic        clk,
  input  longint      cycle,
  input  logic [15:0] lane_valid
);

  // Edges at which the design samples a lane byte
  longint byte_edges [LANES][$];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] === 1'b1) byte_edges[lane].push_back(cycle);
    end
  end

  function automatic void clear();
    for (int lane = 0; lane < LANES; lane++) byte_edges[lane].delete();
  endfunction

  // Check that every lane carries a byte in every BYTE_GAP cycles from first to last,
  // and give the fewest bytes and the slowest lane's cycles per byte
  function automatic void check_window(input string name, input longint first, input longint last,
                                       output int fewest, output real slowest);
    longint previous;
    longint widest;
    int count;
    fewest = -1;
    slowest = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      previous = first;
      widest = 0;
      count = 0;
      for (int index = 0; index < byte_edges[lane].size(); index++) begin
        if (byte_edges[lane][index] >= first && byte_edges[lane][index] <= last) begin
          if (byte_edges[lane][index] - previous > widest) widest = byte_edges[lane][index] - previous;
          previous = byte_edges[lane][index];
          count++;
        end
      end

      // The gaps to the window's ends count too, so a lane that starts late or stops early fails
      if (last - previous > widest) widest = last - previous;
      if (widest > BYTE_GAP) begin
        miss($sformatf("%s window: lane %0d has a gap of %0d cycles between bytes (%0d bytes in cycles %0d to %0d)",
                       name, lane, widest, count, first, last));
      end
      if (fewest < 0 || count < fewest) fewest = count;
      if (count == 0) slowest = 1.0e9;
      else if (real'(last - first + 1) / count > slowest) slowest = real'(last - first + 1) / count;
    end
  endfunction

endmodule
