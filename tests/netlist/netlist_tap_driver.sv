// TAP driver for the netlist benches
`timescale 1ns/1ps
module netlist_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // Times of the last Capture-DR and Update-DR edges
  realtime capture_time = 0.0;
  realtime update_time = 0.0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Drive on the falling edge and take tdo as the next rising edge samples it
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  // Reach Run-Test/Idle from any state
  task automatic reset_to_idle();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // Load an instruction from Run-Test/Idle and return the captured value
  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, code[index], captured[index]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Scan a data register from Run-Test/Idle, least significant bit first
  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    capture_time = $realtime;
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, value[index], captured[index]);
    end
    move(1'b1);
    move(1'b0);
    update_time = $realtime;
  endtask

endmodule
