// STIL replay on the netlist
`timescale 1ns/1ps
module stil_replay_tb;

  localparam int REPORT_LIMIT = 20;

  `include "stil_replay.svh"

  logic [95:0] events [EVENTS];

  int misses = 0;
  int strobes = 0;
  int drives = 0;

  function automatic string level(logic value);
    return value === 1'b0 ? "L" : value === 1'b1 ? "H" : value === 1'bz ? "Z" : "X";
  endfunction

  initial begin
    string file;
    logic [31:0] delay;
    logic [3:0]  kind;
    logic [3:0]  value;
    logic [15:0] signal;
    logic [31:0] cycle;
    logic [7:0]  pattern;
    bit          ended;
    $timeformat(-9, 1, " ns", 12);
    ended = 0;

    // Load the events
    if (!$value$plusargs("events=%s", file)) $fatal(1, "stil-replay: no +events=FILE");
    $readmemh(file, events);
    if ($isunknown(events[EVENTS - 1])) $fatal(1, "stil-replay: %s holds fewer than %0d events", file, EVENTS);
    $display("[%t] stil-replay: %0d events on %0d signals from %s", $realtime, EVENTS, SIGNALS, file);

    // Apply each drive and strobe at its time
    for (int index = 0; index < EVENTS && !ended; index++) begin
      {delay, kind, value, signal, cycle, pattern} = events[index];
      if (delay != 0) #(delay / 1000.0);
      case (kind)
        4'd0: $display("[%t] stil-replay: pattern %s, vector %0d, %0d strobes, %0d misses", $realtime,
                       PATTERN_NAME[pattern], cycle, strobes, misses);
        4'd1: begin
          pin_drive[signal] = value == 4'd0 ? 1'b0 : value == 4'd1 ? 1'b1 : value == 4'd2 ? 1'bz : 1'bx;
          drives++;
        end
        4'd2: begin
          logic expected;
          logic seen;
          expected = value == 4'd0 ? 1'b0 : value == 4'd1 ? 1'b1 : 1'bz;
          seen = pin_seen[signal];
          strobes++;
          if (seen !== expected) begin
            misses++;
            if (misses <= REPORT_LIMIT) begin
              $display("[%t] stil-replay: MISS pattern %s vector %0d signal %s expected %s seen %s", $realtime,
                       PATTERN_NAME[pattern], cycle, SIGNAL_NAME[signal], level(expected), level(seen));
            end
          end
        end
        4'd3: ended = 1;
        default: $fatal(1, "stil-replay: event %0d has kind %0d", index, kind);
      endcase
    end
    if (!ended) $fatal(1, "stil-replay: the events end without an end mark");

    $display("[%t] stil-replay: %0d drives, %0d strobes, %0d misses", $realtime, drives, strobes, misses);
    if (strobes == 0) begin
      $display("stil-replay: FAIL, no strobe");
      $fatal(1, "stil-replay failed");
    end else if (misses == 0) begin
      $display("stil-replay: PASS");
      $finish;
    end else begin
      $display("stil-replay: FAIL with %0d misses", misses);
      $fatal(1, "stil-replay failed");
    end
  end

endmodule
