// JTAG test access port
module dsb_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  output logic        test_mode,
  output logic        mbist_request,
  input  logic        mbist_done,
  input  logic [15:0] mbist_pass,
  input  logic        bist_active,

  output logic        ring_request,
  output logic        ring_write,
  output logic [5:0]  ring_address,
  output logic [15:0] ring_wdata,
  input  logic        ring_ack,
  input  logic        ring_error,
  input  logic [15:0] ring_rdata
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_BYPASS  = 4'b1111;
  localparam logic [3:0] IR_SCAN    = 4'b1000;
  localparam logic [3:0] IR_MBIST   = 4'b1001;
  localparam logic [3:0] IR_RING    = 4'b1010;

  tap_state_t state_q;
  tap_state_t state_next;

  logic        update_rst_n_q;
  logic        tdo_select_q;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic        test_mode_q;
  logic        tdo_en_q;
  logic        bypass_q;
  logic [23:0] dr_shift_q;
  logic        select_mbist;
  logic        select_ring;

  logic        mbist_request_q;
  logic        mbist_sync_rst_n;
  logic        mbist_done_sync;
  logic        bist_active_sync;
  logic        mbist_done_seen_q;
  logic [15:0] mbist_pass_q;

  logic        ring_update;
  logic        ring_idle;
  logic        ring_issue_update;
  logic        ring_issue_waiting;
  logic        ring_sync_rst_n;
  logic        ring_ack_test;
  logic        ring_ack_sync;
  logic        ring_ack_seen_q;
  logic        ring_request_q;
  logic        ring_issued_q;
  logic        ring_done;
  logic        ring_write_q;
  logic [5:0]  ring_address_q;
  logic [15:0] ring_wdata_q;
  logic        ring_start_q;
  logic        command_write_q;
  logic [5:0]  command_address_q;
  logic [15:0] command_wdata_q;

  // Controller state
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
      tdo_en_q <= 1'b0;
    end else begin
      state_q <= state_next;
      tdo_en_q <= (state_next == SHIFT_IR) || (state_next == SHIFT_DR);
    end
  end

  // Instruction register, shifted on the rising edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Release the update stages from trst_n at a rising edge. trst_n comes
  // half a period after the rising edge, as tms does, so a release at the
  // falling edge would have no time left. In Test-Logic-Reset the update
  // stages load their reset values in any case.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      update_rst_n_q <= 1'b0;
    end else begin
      update_rst_n_q <= 1'b1;
    end
  end

  // Update stages load on the falling edge in Update-IR and Update-DR, as
  // IEEE 1149.1 gives, and clear on the falling edge in Test-Logic-Reset
  always_ff @(negedge tck or negedge update_rst_n_q) begin
    if (!update_rst_n_q) begin
      ir_q <= IR_BYPASS;
      test_mode_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_BYPASS;
      test_mode_q <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
      test_mode_q <= ir_shift_q == IR_SCAN;
    end
  end

  assign select_mbist = ir_q == IR_MBIST;
  assign select_ring = ir_q == IR_RING;

  // Bypass register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      bypass_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      bypass_q <= tdi;
    end
  end

  // Synchronize the BIST status. A core reset clears the synchronizer and
  // the done that follows it at once, because tck may be stopped and a done
  // from before the reset would otherwise take the pass bits of the run
  // that a request still set starts after it.
  assign mbist_sync_rst_n = trst_n && core_rst_n;

  dsb_sync #(
    .WIDTH (2)
  ) u_mbist_sync (
    .clk   (tck),
    .rst_n (mbist_sync_rst_n),
    .d     ({bist_active, mbist_done}),
    .q     ({bist_active_sync, mbist_done_sync})
  );

  always_ff @(posedge tck or negedge mbist_sync_rst_n) begin
    if (!mbist_sync_rst_n) begin
      mbist_done_seen_q <= 1'b0;
    end else begin
      mbist_done_seen_q <= mbist_done_sync;
    end
  end

  // Take the pass bits once, when done is first seen high. They are stable
  // from done rising until the next run, but done may still read high for a
  // few tck cycles after a new run has started to change them. Capture-DR
  // shows the pass bits only with done from the register that rises and
  // falls with them, so that it never shows pass bits of another state, nor
  // those that a core reset may leave half taken.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_pass_q <= '0;
    end else if (!mbist_done_sync) begin
      mbist_pass_q <= '0;
    end else if (!mbist_done_seen_q) begin
      mbist_pass_q <= mbist_pass;
    end
  end

  // BIST request, an update stage
  always_ff @(negedge tck or negedge update_rst_n_q) begin
    if (!update_rst_n_q) begin
      mbist_request_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      mbist_request_q <= 1'b0;
    end else if (state_q == UPDATE_IR && ir_shift_q != IR_MBIST) begin
      mbist_request_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_mbist) begin
      mbist_request_q <= dr_shift_q[0];
    end
  end

  // Shared MBIST and RING shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      if (select_mbist) begin
        dr_shift_q <= {6'b000000, mbist_done_seen_q ? mbist_pass_q : 16'h0000, mbist_done_seen_q, bist_active_sync};
      end else if (select_ring) begin
        dr_shift_q <= {ring_done, ring_done && ring_error, command_address_q, ring_done ? ring_rdata : 16'h0000};
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_mbist) begin
        dr_shift_q <= {6'b000000, tdi, dr_shift_q[17:1]};
      end else if (select_ring) begin
        dr_shift_q <= {tdi, dr_shift_q[23:1]};
      end
    end
  end

  // Synchronize the ring acknowledge. A node reset clears the synchronizer
  // at once, so that an acknowledge that the reset dropped is never seen
  // later, however long tck stops. Only the request register reads the
  // cleared stage; the issue, which loads many registers, waits on a
  // further stage that changes on tck edges alone. In test mode the node's
  // registers carry scan data, so its acknowledge is not taken then.
  assign ring_sync_rst_n = trst_n && ring_rst_n;
  assign ring_ack_test = ring_ack && !test_mode_q;

  dsb_sync #(
    .WIDTH (1)
  ) u_ring_sync (
    .clk   (tck),
    .rst_n (ring_sync_rst_n),
    .d     (ring_ack_test),
    .q     (ring_ack_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ring_ack_seen_q <= 1'b0;
    end else begin
      ring_ack_seen_q <= ring_ack_sync;
    end
  end

  assign ring_update = state_q == UPDATE_DR && select_ring;
  assign ring_idle = !ring_request_q && !ring_ack_seen_q;

  // Command of the last Update-DR, an update stage
  always_ff @(negedge tck or negedge update_rst_n_q) begin
    if (!update_rst_n_q) begin
      command_write_q <= 1'b0;
      command_address_q <= '0;
      command_wdata_q <= '0;
    end else if (ring_update) begin
      command_write_q <= dr_shift_q[23];
      command_address_q <= dr_shift_q[21:16];
      command_wdata_q <= dr_shift_q[15:0];
    end
  end

  // Issue the access when the handshake is back at rest. The request and the
  // command it carries then stay fixed until the acknowledge is seen. An
  // Update-DR during a request waits in the command registers.
  assign ring_issue_update = ring_update && ring_idle;
  assign ring_issue_waiting = state_q != TEST_LOGIC_RESET && !ring_update && ring_start_q && ring_idle;

  // Test-Logic-Reset forgets the access but lets its handshake finish, so
  // that the node never sees a request withdrawn before its acknowledge.
  // The access is done once the request has fallen after its issue, a
  // single register that the acknowledge sets.
  always_ff @(negedge tck or negedge update_rst_n_q) begin
    if (!update_rst_n_q) begin
      ring_request_q <= 1'b0;
      ring_start_q <= 1'b0;
      ring_issued_q <= 1'b0;
    end else begin
      if (ring_request_q && ring_ack_sync) begin
        ring_request_q <= 1'b0;
      end else if (ring_issue_update || ring_issue_waiting) begin
        ring_request_q <= 1'b1;
      end
      if (state_q == TEST_LOGIC_RESET) begin
        ring_start_q <= 1'b0;
        ring_issued_q <= 1'b0;
      end else if (ring_update) begin
        ring_start_q <= !ring_idle;
        ring_issued_q <= ring_idle;
      end else if (ring_issue_waiting) begin
        ring_start_q <= 1'b0;
        ring_issued_q <= 1'b1;
      end
    end
  end

  // Keep the command through trst_n, because the node can still see the
  // request for two ring_clk edges after the reset drops it
  always_ff @(negedge tck) begin
    if (ring_issue_update) begin
      ring_write_q <= dr_shift_q[23];
      ring_address_q <= dr_shift_q[21:16];
      ring_wdata_q <= dr_shift_q[15:0];
    end else if (ring_issue_waiting) begin
      ring_write_q <= command_write_q;
      ring_address_q <= command_address_q;
      ring_wdata_q <= command_wdata_q;
    end
  end

  // The node holds the result of its last access until the next request,
  // so Capture-DR reads it directly once the access is done
  assign ring_done = ring_issued_q && !ring_request_q;

  // Select the data register on tdo from a rising-edge copy of the
  // instruction, so that tdo, which the chip samples half a period after
  // the rising edge, is never launched by the falling edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_select_q <= 1'b0;
    end else begin
      tdo_select_q <= select_mbist || select_ring;
    end
  end

  // Shift register on tdo
  always_comb begin
    if (state_q == SHIFT_IR) begin
      tdo = ir_shift_q[0];
    end else if (tdo_select_q) begin
      tdo = dr_shift_q[0];
    end else begin
      tdo = bypass_q;
    end
  end

  assign tdo_en = tdo_en_q;
  assign test_mode = test_mode_q;
  assign mbist_request = mbist_request_q;
  assign ring_request = ring_request_q;
  assign ring_write = ring_write_q;
  assign ring_address = ring_address_q;
  assign ring_wdata = ring_wdata_q;

  // Crossing rule. The node's result may not change while Capture-DR can
  // show it, from the access done until the next Update-DR.
  ring_result_held: assert property (
    @(posedge tck)
    ring_done && $past(ring_done)
    |-> $stable({ring_error, ring_rdata})
  );

endmodule
