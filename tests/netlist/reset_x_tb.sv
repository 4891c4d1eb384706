// Reset from an unknown state
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int REPORT_LIMIT = 12;

  // Clocks, each from a random phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #($urandom_range(999) * CORE_PERIOD / 1000.0);
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #($urandom_range(999) * RING_PERIOD / 1000.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #($urandom_range(999) * TCK_PERIOD / 1000.0);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Resets are set at time 0, every other input is quiet
  logic       rst_n;
  logic       ring_rst_n;
  logic       trst_n;
  logic [7:0] ring_in_data = 8'h00;
  logic       ring_in_frame = 1'b0;
  wire        tms;
  wire        tdi;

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
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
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
  int frame_bytes = 0;
  bit core_ready = 0;
  bit ring_ready = 0;
  bit tap_ready = 0;

  function automatic void miss(string text);
    misses++;
    if (misses <= REPORT_LIMIT) $display("[%t] MISS %s", $realtime, text);
  endfunction

  // Hold a reset low from time 0 for its length in cycles of its clock
  task automatic apply(ref logic pin, input real period, input int cycles, input string name);
    if (cycles > 0) begin
      pin = 1'b0;
      $display("[%t] reset x: %s low for %0d cycles", $realtime, name, cycles);
      #(cycles * period);
    end else begin
      $display("[%t] reset x: %s not applied", $realtime, name);
    end
    pin = 1'b1;
  endtask

  // No port takes or sends a transfer while its logic is in reset
  always @(posedge clk) begin
    if (rst_n === 1'b0 && axis_tvalid !== 1'b0) miss($sformatf("axis_tvalid is %b while rst_n is low", axis_tvalid));
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_out_frame !== 1'b0) miss($sformatf("ring_out_frame is %b while ring_rst_n is low", ring_out_frame));
  end

  always @(posedge tck) begin
    if (trst_n === 1'b0 && tdo_en !== 1'b0) miss($sformatf("tdo_en is %b while trst_n is low", tdo_en));
  end

  // Control outputs are known once their logic is out of reset, data outputs whenever they are valid
  always @(posedge clk) begin
    if (core_ready) begin
      if ($isunknown(axis_tvalid)) miss($sformatf("axis_tvalid is %b after reset", axis_tvalid));
      if (axis_tvalid === 1'b1 && $isunknown({axis_tdata, axis_tlast, axis_tuser, axis_tid})) begin
        miss("stream payload unknown while axis_tvalid is high");
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_ready) begin
      if ($isunknown(ring_out_frame)) miss($sformatf("ring_out_frame is %b after reset", ring_out_frame));
      if (ring_out_frame === 1'b1) begin
        frame_bytes++;
        if ($isunknown(ring_out_data)) miss($sformatf("ring_out_data is %h in a frame", ring_out_data));
      end
    end
  end

  always @(posedge tck) begin
    if (tap_ready) begin
      if ($isunknown(tdo_en)) miss($sformatf("tdo_en is %b after reset", tdo_en));
      if (tdo_en === 1'b1 && $isunknown(tdo)) miss($sformatf("tdo is %b while tdo_en is high", tdo));
    end
  end

  // Read CONTROL, which only ring_rst_n sets, through the ring node
  task automatic ring_read_control();
    logic [7:0] frame [5] = '{8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    repeat (4) @(negedge ring_clk);
    if (frame_bytes != 5) miss($sformatf("%0d frame bytes left the ring node, expected 5", frame_bytes));
  endtask

  // Report the data outputs, which may be unknown while they are not valid
  function automatic void report_data();
    $display("[%t] reset x: data outputs axis_tdata %h, axis_tuser %h, axis_tid %h, ring_out_data %h, tdo %b, scan_out %h",
             $realtime, axis_tdata, axis_tuser, axis_tid, ring_out_data, tdo, scan_out);
  endfunction

  initial begin
    int rst_cycles;
    int ring_rst_cycles;
    int trst_cycles;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 4;
    if (!$value$plusargs("ring_rst_cycles=%d", ring_rst_cycles)) ring_rst_cycles = 4;
    if (!$value$plusargs("trst_cycles=%d", trst_cycles)) trst_cycles = 2;

    // Release every reset after its own length
    fork
      apply(rst_n, CORE_PERIOD, rst_cycles, "rst_n");
      apply(ring_rst_n, RING_PERIOD, ring_rst_cycles, "ring_rst_n");
      apply(trst_n, TCK_PERIOD, trst_cycles, "trst_n");
    join
    $display("[%t] reset x: every reset released", $realtime);

    // Wait for the release synchronizers and a few cycles of each clock
    fork
      begin
        repeat (4) @(posedge clk);
        core_ready = 1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_ready = 1;
      end
      begin
        repeat (2) @(posedge tck);
        tap_ready = 1;
      end
    join
    $display("[%t] reset x: checking control outputs", $realtime);

    // Shift the instruction register and pass a ring frame, then stay quiet
    fork
      begin
        logic [3:0] captured;
        tap.move(1'b0);
        tap.load_ir(4'b1111, captured);
        if (captured !== 4'b0101) miss($sformatf("instruction register captured %b", captured));
        $display("[%t] reset x: instruction register shifted", $realtime);
      end
      begin
        ring_read_control();
        $display("[%t] reset x: ring frame passed", $realtime);
      end
    join
    repeat (2000) @(posedge clk);
    report_data();

    if (misses == 0) begin
      $display("reset x: PASS");
      $finish;
    end else begin
      $display("reset x: FAIL with %0d misses", misses);
      $fatal(1, "reset x failed");
    end
  end

endmodule
