// TAP master
`timescale 1ns/1ps
module dsb_tap_master
  import dsb_tb_pkg::*;
(
  input  logic   tck,
  input  longint cycle,
  input  logic   trst_n,
  output logic   tms,
  output logic   tdi,
  input  logic   tdo,
  input  logic   tdo_en
);

  clocking sample @(posedge tck);
    default input #1step;
    input tdo, tdo_en, tms, trst_n;
  endclocking

  // Controller as the pins show it
  tap_state_t state = TAP_RESET;
  bit         known = 0;
  int         ones = 0;

  // Core cycles of the last Capture-DR and Update-DR edges that the driver made
  longint     update_dr_cycle = 0;
  longint     capture_dr_cycle = 0;

  // Controller as the driver expects it
  tap_state_t walk = TAP_RESET;
  logic [3:0] instruction = IR_BYPASS;

  // Raised where test mode falls, at the falling edge in Update-IR or in
  // Test-Logic-Reset, because leaving test mode resets the ring node and the core
  event test_mode_left;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Follow the controller and check tdo_en at every rising edge
  always @(sample) begin
    if (sample.trst_n !== 1'b1) begin
      if (known && sample.tdo_en !== 1'b0) miss("tdo_en high while trst_n is low");
      state = TAP_RESET;
      known = 1;
      ones = 0;
    end else begin
      if (known && sample.tdo_en !== (state == TAP_SHIFT_DR || state == TAP_SHIFT_IR)) begin
        miss($sformatf("tdo_en is %0b in TAP state %s", sample.tdo_en, state.name()));
      end
      ones = (sample.tms === 1'b1) ? ones + 1 : 0;
      state = tap_next(state, sample.tms);
      if (ones >= 5) begin
        state = TAP_RESET;
        known = 1;
      end
    end
  end

  // One rising edge, with tdo as that edge samples it. The edge cycles are
  // kept here rather than in the monitor, because a caller reads them in the
  // same time step as the edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(sample);
    tdo_value = sample.tdo;
    if (walk == TAP_CAPTURE_DR) capture_dr_cycle = cycle;
    walk = tap_next(walk, tms_value);
    if (walk == TAP_UPDATE_DR) update_dr_cycle = cycle;
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  task automatic idle(input int edges);
    repeat (edges) move(1'b0);
  endtask

  // Follow a trst_n pulse
  function automatic void after_reset();
    walk = TAP_RESET;
    instruction = IR_BYPASS;
  endfunction

  function automatic void tms_high();
    tms = 1'b1;
  endfunction

  // Leave Test-Logic-Reset at the first rising edge after trst_n rises
  task automatic first_edge_idle();
    tms = 1'b0;
    tdi = 1'b0;
    @(sample);
    walk = TAP_IDLE;
    instruction = IR_BYPASS;
  endtask

  // Reset through tms alone and stop in Run-Test/Idle
  task automatic reset_by_tms();
    bit leaving;
    leaving = instruction == IR_SCAN;
    repeat (5) begin
      move(1'b1);
      if (leaving) -> test_mode_left;
    end
    walk = TAP_RESET;
    instruction = IR_BYPASS;
    move(1'b0);
  endtask

  task automatic start_from_idle(string what);
    if (walk == TAP_RESET) move(1'b0);
    if (walk != TAP_IDLE && walk != TAP_UPDATE_DR && walk != TAP_UPDATE_IR) begin
      miss($sformatf("TAP %s started in state %s", what, walk.name()));
    end
  endtask

  // Leave Shift after a bit, rest in Pause and come back through Exit2
  task automatic pause_shift();
    repeat (3) move(1'b0);
    move(1'b1);
    move(1'b0);
  endtask

  // Load an instruction and check the captured 0101, pausing after pause_at bits if it is set
  task automatic load_ir(input logic [3:0] code, input int pause_at = 0);
    logic [3:0] captured;
    bit leaving;
    start_from_idle("instruction load");
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      step(index == 3 || index == pause_at - 1, code[index], captured[index]);
      if (index == pause_at - 1 && index != 3) pause_shift();
    end
    move(1'b1);
    leaving = instruction == IR_SCAN && code != IR_SCAN;
    if (leaving) begin
      fork
        begin
          @(negedge tck);
          -> test_mode_left;
        end
      join_none
    end
    move(1'b0);
    instruction = code;
    if (captured !== IR_CAPTURE) begin
      miss($sformatf("IR captured 0b%04b, not 0b0101", captured));
    end
  endtask

  // Scan a data register, least significant bit first, pausing after pause_at bits if it is set
  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured,
                         input bit stay_in_update = 0, input int pause_at = 0);
    start_from_idle("data register scan");
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1 || index == pause_at - 1, value[index], captured[index]);
      if (index == pause_at - 1 && index != length - 1) pause_shift();
    end
    move(1'b1);
    if (!stay_in_update) move(1'b0);
  endtask

  // Go from Capture straight to Exit1 and Update, shifting nothing
  task automatic skip_dr();
    start_from_idle("empty data register scan");
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

  // The same for the instruction, which then becomes the captured 0b0101
  task automatic skip_ir();
    start_from_idle("empty instruction load");
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    instruction = IR_CAPTURE;
  endtask

  // One access through the RING register, then a read of ID to fetch its result
  task automatic ring_access(input bit write, input logic [5:0] address, input logic [15:0] data,
                             output logic [23:0] result);
    logic [63:0] captured;
    scan_dr(24, {40'h0, write, 1'b0, address, data}, captured);
    idle(8);
    scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
    result = captured[23:0];
    idle(8);
  endtask

endmodule
