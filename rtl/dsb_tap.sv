// JTAG test access port
module dsb_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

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
  logic       tap_reset;

  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic        test_mode_q;
  logic        tdo_en_q;
  logic        bypass_q;
  logic [23:0] dr_shift_q;
  logic        select_mbist;
  logic        select_ring;

  logic        mbist_request_q;
  logic        mbist_done_sync;
  logic        bist_active_sync;
  logic        mbist_done_seen_q;
  logic [15:0] mbist_pass_q;

  logic        ring_update;
  logic        ring_idle;
  logic        ring_issue_update;
  logic        ring_issue_waiting;
  logic        ring_ack_sync;
  logic        ring_request_q;
  logic        ring_write_q;
  logic [5:0]  ring_address_q;
  logic [15:0] ring_wdata_q;
  logic        ring_start_q;
  logic        command_write_q;
  logic [5:0]  command_address_q;
  logic [15:0] command_wdata_q;
  logic        ring_done_q;
  logic        ring_error_q;
  logic [15:0] ring_rdata_q;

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

  // Apply the Test-Logic-Reset actions on the edge that enters the state
  assign tap_reset = state_next == TEST_LOGIC_RESET;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
      tdo_en_q <= 1'b0;
    end else begin
      state_q <= state_next;
      tdo_en_q <= (state_next == SHIFT_IR) || (state_next == SHIFT_DR);
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
      ir_q <= IR_BYPASS;
      test_mode_q <= 1'b0;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= IR_CAPTURE;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end
      if (tap_reset) begin
        ir_q <= IR_BYPASS;
        test_mode_q <= 1'b0;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
        test_mode_q <= ir_shift_q == IR_SCAN;
      end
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

  // Synchronize the BIST status
  dsb_sync #(
    .WIDTH (2)
  ) u_mbist_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({bist_active, mbist_done}),
    .q     ({bist_active_sync, mbist_done_sync})
  );

  // Take the pass bits once, when done is first seen high. They are stable
  // from done rising until the next run, but done may still read high for a
  // few tck cycles after a new run has started to change them. Capture-DR
  // shows done from the register that rises and falls with the pass bits,
  // so that it never shows done with pass bits of another state.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_done_seen_q <= 1'b0;
      mbist_pass_q <= '0;
    end else begin
      mbist_done_seen_q <= mbist_done_sync;
      if (!mbist_done_sync) begin
        mbist_pass_q <= '0;
      end else if (!mbist_done_seen_q) begin
        mbist_pass_q <= mbist_pass;
      end
    end
  end

  // BIST request
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request_q <= 1'b0;
    end else if (tap_reset) begin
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
        dr_shift_q <= {6'b000000, mbist_pass_q, mbist_done_seen_q, bist_active_sync};
      end else if (select_ring) begin
        dr_shift_q <= {ring_done_q, ring_error_q, command_address_q, ring_rdata_q};
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_mbist) begin
        dr_shift_q <= {6'b000000, tdi, dr_shift_q[17:1]};
      end else if (select_ring) begin
        dr_shift_q <= {tdi, dr_shift_q[23:1]};
      end
    end
  end

  // Synchronize the ring acknowledge
  dsb_sync #(
    .WIDTH (1)
  ) u_ring_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (ring_ack),
    .q     (ring_ack_sync)
  );

  assign ring_update = state_q == UPDATE_DR && select_ring;
  assign ring_idle = !ring_request_q && !ring_ack_sync;

  // Command of the last Update-DR
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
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
  assign ring_issue_update = !tap_reset && ring_update && ring_idle;
  assign ring_issue_waiting = !tap_reset && !ring_update && ring_start_q && ring_idle;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ring_request_q <= 1'b0;
      ring_start_q <= 1'b0;
    end else if (tap_reset) begin
      ring_request_q <= 1'b0;
      ring_start_q <= 1'b0;
    end else if (ring_issue_update) begin
      ring_request_q <= 1'b1;
      ring_start_q <= 1'b0;
    end else if (ring_update) begin
      ring_start_q <= 1'b1;
      if (ring_request_q && ring_ack_sync) begin
        ring_request_q <= 1'b0;
      end
    end else if (ring_issue_waiting) begin
      ring_request_q <= 1'b1;
      ring_start_q <= 1'b0;
    end else if (ring_request_q && ring_ack_sync) begin
      ring_request_q <= 1'b0;
    end
  end

  // Keep the command through trst_n, because the node can still see the
  // request for two ring_clk edges after the reset drops it
  always_ff @(posedge tck) begin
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

  // Result of the access of the last Update-DR
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ring_done_q <= 1'b0;
      ring_error_q <= 1'b0;
      ring_rdata_q <= '0;
    end else if (tap_reset || ring_update) begin
      ring_done_q <= 1'b0;
      ring_error_q <= 1'b0;
      ring_rdata_q <= '0;
    end else if (ring_request_q && ring_ack_sync && !ring_start_q) begin
      ring_done_q <= 1'b1;
      ring_error_q <= ring_error;
      ring_rdata_q <= ring_rdata;
    end
  end

  // Shift register on tdo
  always_comb begin
    if (state_q == SHIFT_IR) begin
      tdo = ir_shift_q[0];
    end else if (select_mbist || select_ring) begin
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

  // Crossing rule. The node's result may change only once its acknowledge
  // has been low for two tck edges and the TAP sees it low.
  ring_result_held: assert property (
    @(posedge tck)
    $changed({ring_error, ring_rdata})
    |-> !$past(ring_ack || ring_ack_sync) && !$past(ring_ack, 2)
  );

endmodule
