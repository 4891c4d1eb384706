// Memory BIST through the TAP
`timescale 1ns/1ps
module mbist_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam logic [3:0] IR_MBIST = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int CYCLE_LIMIT = 8000;

  // Data bit held at 0 in a fault run
  localparam int STUCK_BIT = 37;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #11.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  wire  tms;
  wire  tdi;

  wire [63:0] axis_tdata;
  wire        axis_tvalid;
  wire        axis_tlast;
  wire [7:0]  axis_tuser;
  wire [7:0]  axis_tid;
  wire [7:0]  ring_out_data;
  wire        ring_out_frame;
  wire        tdo;
  wire        tdo_en;
  wire [15:0] scan_out;

  yardarm_dsb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_data      (128'h0),
    .lane_valid     (16'h0),
    .lane_start     (16'h0),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tlast     (axis_tlast),
    .axis_tuser     (axis_tuser),
    .axis_tid       (axis_tid),
    .axis_tready    (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  netlist_tap_driver tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  int misses = 0;

  function automatic void miss(string text);
    misses++;
    $display("[%t] MISS %s", $realtime, text);
  endfunction

  // Hold one data output bit of one macro at 0
  task automatic stick(int macro);
    case (macro)
`ifdef MBIST_TB_RTL
      0: force dut.u_buffer.g_macro[0].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      1: force dut.u_buffer.g_macro[1].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      2: force dut.u_buffer.g_macro[2].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      3: force dut.u_buffer.g_macro[3].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      4: force dut.u_buffer.g_macro[4].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      5: force dut.u_buffer.g_macro[5].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      6: force dut.u_buffer.g_macro[6].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      7: force dut.u_buffer.g_macro[7].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      8: force dut.u_buffer.g_macro[8].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      9: force dut.u_buffer.g_macro[9].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      10: force dut.u_buffer.g_macro[10].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      11: force dut.u_buffer.g_macro[11].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      12: force dut.u_buffer.g_macro[12].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      13: force dut.u_buffer.g_macro[13].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      14: force dut.u_buffer.g_macro[14].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
      15: force dut.u_buffer.g_macro[15].u_sram.u_macro.A_DOUT[STUCK_BIT] = 1'b0;
`else
      0: force dut.\u_buffer.g_macro[0].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      1: force dut.\u_buffer.g_macro[1].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      2: force dut.\u_buffer.g_macro[2].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      3: force dut.\u_buffer.g_macro[3].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      4: force dut.\u_buffer.g_macro[4].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      5: force dut.\u_buffer.g_macro[5].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      6: force dut.\u_buffer.g_macro[6].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      7: force dut.\u_buffer.g_macro[7].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      8: force dut.\u_buffer.g_macro[8].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      9: force dut.\u_buffer.g_macro[9].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      10: force dut.\u_buffer.g_macro[10].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      11: force dut.\u_buffer.g_macro[11].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      12: force dut.\u_buffer.g_macro[12].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      13: force dut.\u_buffer.g_macro[13].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      14: force dut.\u_buffer.g_macro[14].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
      15: force dut.\u_buffer.g_macro[15].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b0;
`endif
      default: $fatal(1, "no macro %0d", macro);
    endcase
    $display("[%t] mbist: bit %0d of macro %0d held at 0", $realtime, STUCK_BIT, macro);
  endtask

  // One scan of the MBIST register, which sets or clears the request
  task automatic bist_scan(input logic request, output logic [17:0] result);
    logic [63:0] captured;
    tap.scan_dr(18, {63'h0, request}, captured);
    result = captured[17:0];
  endtask

  initial begin
    int stuck_macro;
    logic [15:0] expected_pass;
    logic [3:0] captured;
    logic [17:0] result;
    realtime requested;
    realtime not_done;
    int cycles;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("stuck_macro=%d", stuck_macro)) stuck_macro = -1;
    expected_pass = 16'hFFFF;
    if (stuck_macro >= 0) stick(stuck_macro);

    // Expect the held macro to fail only when asked, so that a plain fault run fails
    if (stuck_macro >= 0 && $test$plusargs("expect_stuck")) expected_pass[stuck_macro] = 1'b0;

    // Reset every domain
    fork
      #(10 * CORE_PERIOD) rst_n = 1'b1;
      #(4 * RING_PERIOD) ring_rst_n = 1'b1;
      #(2 * TCK_PERIOD) trst_n = 1'b1;
    join
    repeat (10) @(posedge clk);
    $display("[%t] mbist: out of reset", $realtime);

    // Select MBIST and read the result of no run
    tap.reset_to_idle();
    tap.load_ir(IR_MBIST, captured);
    if (captured !== IR_CAPTURE) miss($sformatf("instruction register captured %b", captured));
    bist_scan(1'b0, result);
    if (result !== 18'h0) miss($sformatf("MBIST register reads 0x%05h before the run", result));

    // Request the run and poll until done
    bist_scan(1'b1, result);
    requested = tap.update_time;
    $display("[%t] mbist: run requested", $realtime);
    forever begin
      not_done = tap.capture_time;
      bist_scan(1'b1, result);
      if (result[1] === 1'b1) break;
      if ($isunknown(result)) miss($sformatf("MBIST register reads 0x%05h during the run", result));
      if ((tap.capture_time - requested) / CORE_PERIOD > 2 * CYCLE_LIMIT) begin
        miss("done not seen");
        break;
      end
    end
    // Count to the capture that first saw done, so the figure is high by at most one poll
    cycles = $rtoi((tap.capture_time - requested) / CORE_PERIOD);
    $display("[%t] mbist: done after %0d to %0d cycles, pass bits 0x%04h", $realtime,
             $rtoi((not_done - requested) / CORE_PERIOD), cycles, result[17:2]);
    $display("FIGURE bist_cycles %0d", cycles);

    // Check the result
    if (cycles >= CYCLE_LIMIT) miss($sformatf("run took %0d cycles, limit %0d", cycles, CYCLE_LIMIT));
    if (result[0] !== 1'b1) miss("BIST-active reads 0 while the request is set");
    if (result[17:2] !== expected_pass) begin
      miss($sformatf("pass bits 0x%04h, expected 0x%04h", result[17:2], expected_pass));
      for (int macro = 0; macro < 16; macro++) begin
        if (result[2 + macro] !== 1'b1) $display("[%t] mbist: macro %0d failed", $realtime, macro);
      end
    end

    // Clear the request, after which done and the pass bits stay
    bist_scan(1'b0, result);
    repeat (20) @(posedge clk);
    bist_scan(1'b0, result);
    if (result !== {expected_pass, 2'b10}) miss($sformatf("MBIST register reads 0x%05h after the request cleared", result));
    $display("[%t] mbist: request cleared, register 0x%05h", $realtime, result);

    if (misses == 0) begin
      $display("mbist: PASS");
      $finish;
    end else begin
      $display("mbist: FAIL with %0d misses", misses);
      $fatal(1, "mbist failed");
    end
  end

endmodule
