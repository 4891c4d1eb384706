// Update stages of the TAP against the tck edges

  localparam int UPDATE_OPERATIONS = 400;

  // Controller and shift registers as the pins drive them
  tap_state_t pin_state = TAP_RESET;
  tap_state_t rise_from = TAP_RESET;
  tap_state_t fall_state = TAP_RESET;
  logic [3:0] pin_ir_shift = IR_CAPTURE;
  logic [23:0] pin_dr_shift = '0;
  logic [3:0] pin_instruction = IR_BYPASS;
  int pin_ones = 0;
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;
  realtime trst_fall_time = -1.0;
  bit edge_armed = 0;

  // Values the update stages must hold after each falling edge
  logic expected_test_mode = 1'b0;
  logic expected_mbist_request = 1'b0;

  // RING command loaded by Update-DR and not yet issued
  bit          pending_valid = 0;
  logic [22:0] pending_command = '0;
  realtime     pending_since = 0.0;
  bit          request_rose = 0;
  bit          command_moved = 0;
  int          ring_updates = 0;
  int          ring_issues = 0;
  int          delayed_issues = 0;
  int          update_edges = 0;

  function automatic int selected_length(logic [3:0] instruction);
    if (instruction == IR_RING) return 24;
    if (instruction == IR_MBIST) return 18;
    return 1;
  endfunction

  function automatic logic [22:0] command_nets();
    return {dut.tap_ring_write, dut.tap_ring_address, dut.tap_ring_wdata};
  endfunction

  function automatic logic [22:0] shifted_command(logic [23:0] value);
    return {value[23], value[21:16], value[15:0]};
  endfunction

  // Follow the controller at each rising edge
  always @(posedge tck) begin
    rise_time = $realtime;
    rise_from = pin_state;
    if (trst_n !== 1'b1) begin
      pin_state = TAP_RESET;
      pin_ones = 0;
    end else begin
      pin_ones = (tms === 1'b1) ? pin_ones + 1 : 0;
      case (pin_state)
        TAP_CAPTURE_IR: pin_ir_shift = IR_CAPTURE;
        TAP_SHIFT_IR: pin_ir_shift = {tdi, pin_ir_shift[3:1]};
        TAP_CAPTURE_DR: pin_dr_shift = 'x;
        TAP_SHIFT_DR: begin
          pin_dr_shift = pin_dr_shift >> 1;
          pin_dr_shift[selected_length(pin_instruction) - 1] = tdi;
        end
        default: ;
      endcase
      pin_state = tap_next(pin_state, tms);
    end
  end

  // Work out what each falling edge must update, then check it once the edge has acted
  always @(negedge tck) begin
    fall_time = $realtime;
    fall_state = pin_state;
    request_rose = 0;
    command_moved = 0;
    if (trst_n === 1'b1) begin
      case (pin_state)
        TAP_UPDATE_IR: begin
          pin_instruction = pin_ir_shift;
          expected_test_mode = pin_ir_shift == IR_SCAN;
          if (pin_ir_shift != IR_MBIST) expected_mbist_request = 1'b0;
          update_edges++;
        end
        TAP_UPDATE_DR: begin
          if (pin_instruction == IR_MBIST) expected_mbist_request = pin_dr_shift[0];
          if (pin_instruction == IR_RING) begin
            pending_valid = 1;
            pending_command = shifted_command(pin_dr_shift);
            pending_since = $realtime;
            ring_updates++;
          end
          update_edges++;
        end
        // Test-Logic-Reset clears at a falling edge in that state, and by the
        // one after the fifth rising edge with tms high at the latest
        TAP_RESET: begin
          if (pin_ones >= 5) begin
            pin_instruction = IR_BYPASS;
            expected_test_mode = 1'b0;
            expected_mbist_request = 1'b0;
          end
        end
        default: ;
      endcase
    end
    #0.25;
    if (edge_armed && trst_n === 1'b1) after_falling_edge();
  end

  function automatic void after_falling_edge();
    if (fall_state == TAP_RESET && dut.test_mode === 1'b0) expected_test_mode = 1'b0;
    if (fall_state == TAP_RESET && dut.mbist_request === 1'b0) expected_mbist_request = 1'b0;
    if (dut.test_mode !== expected_test_mode) begin
      finding("update edge test_mode", $sformatf("test_mode is %b after the falling edge in %s, expected %b",
                                       dut.test_mode, fall_state.name(), expected_test_mode));
      expected_test_mode = dut.test_mode;
    end
    if (dut.mbist_request !== expected_mbist_request) begin
      finding("update edge mbist_request", $sformatf("mbist_request is %b after the falling edge in %s, expected %b",
                                       dut.mbist_request, fall_state.name(), expected_mbist_request));
      expected_mbist_request = dut.mbist_request;
    end

    // A request may rise only with the command that the last Update-DR of RING loaded
    if (request_rose) begin
      if (!pending_valid) begin
        finding("ring command", $sformatf("tap_ring_request rose at the falling edge in %s with no command waiting", fall_state.name()));
      end else if (command_nets() !== pending_command) begin
        finding("ring command", $sformatf("issued command 0x%06h, shifted 0x%06h", command_nets(), pending_command));
      end
      if (pending_valid && fall_time != pending_since) delayed_issues++;
      pending_valid = 0;
      ring_issues++;
    end else if (command_moved) begin
      finding("ring command", $sformatf("command changed to 0x%06h at the falling edge in %s with no new request",
                                        command_nets(), fall_state.name()));
    end

    // A waiting command must go out once the node can answer
    if (dut.test_mode === 1'b1) pending_since = $realtime;
    if (pending_valid && $realtime - pending_since > 16.0 * tck_period + 16.0 * ring_period) begin
      finding("ring command", $sformatf("command 0x%06h still waits %0.1f ns after its Update-DR",
                                        pending_command, $realtime - pending_since));
      pending_valid = 0;
    end

    // Test-Logic-Reset drops a waiting command
    if (fall_state == TAP_RESET) pending_valid = 0;
  endfunction

  always @(negedge trst_n) begin
    trst_fall_time = $realtime;
    pin_state = TAP_RESET;
    pin_instruction = IR_BYPASS;
    expected_test_mode = 1'b0;
    expected_mbist_request = 1'b0;
    pending_valid = 0;
  end

  // Where a change of an update stage output happened
  function automatic string change_place(output bit allowed_clear);
    allowed_clear = 0;
    if (trst_n !== 1'b1 || $realtime == trst_fall_time) begin
      allowed_clear = 1;
      return "trst_n";
    end
    if ($realtime == fall_time) return "falling";
    if ($realtime == rise_time) return $sformatf("the rising tck edge leaving %s", rise_from.name());
    return "no tck edge";
  endfunction

  // Judge a change, and return 1 where it came at a wrong edge
  function automatic bit judge_change(string name, logic value, bit allowed_at_fall);
    string place;
    bit clear;
    place = change_place(clear);
    if (clear) begin
      if (value !== 1'b0) finding({"update edge ", name}, $sformatf("%s rose to %b while trst_n is low", name, value));
    end else if (place != "falling") begin
      finding({"update edge ", name}, $sformatf("%s changed to %b at %s", name, value, place));
      return 1;
    end else if (!allowed_at_fall) begin
      finding({"update edge ", name}, $sformatf("%s changed to %b at the falling edge in %s", name, value, fall_state.name()));
      return 1;
    end
    return 0;
  endfunction

  // Follow a change at a wrong edge, so that one late update is reported once
  always @(dut.test_mode) begin
    if (edge_armed && judge_change("test_mode", dut.test_mode, fall_state == TAP_UPDATE_IR || fall_state == TAP_RESET)) begin
      expected_test_mode = dut.test_mode;
    end
  end

  always @(dut.mbist_request) begin
    if (edge_armed && judge_change("mbist_request", dut.mbist_request,
                                   fall_state == TAP_UPDATE_IR || fall_state == TAP_RESET
                                   || (fall_state == TAP_UPDATE_DR && pin_instruction == IR_MBIST))) begin
      expected_mbist_request = dut.mbist_request;
    end
  end

  // The memories' assertions presume functional mode, and BIST-active is
  // held low in test mode whatever the BIST was doing, so they are held off
  // while test mode is high.
  always @(dut.test_mode) begin
    if (dut.test_mode === 1'b1) $assertoff;
    else $asserton;
  end

  always @(dut.tap_ring_write or dut.tap_ring_address or dut.tap_ring_wdata) begin
    string place;
    bit clear;
    if (edge_armed) begin
      place = change_place(clear);
      if (clear) begin
        if (command_nets() !== '0) finding("ring command", $sformatf("command 0x%06h while trst_n is low", command_nets()));
      end else if (place != "falling") begin
        finding("ring command", $sformatf("command changed to 0x%06h at %s", command_nets(), place));
      end else begin
        command_moved = 1;
      end
    end
  end

  always @(dut.tap_ring_request) begin
    string place;
    bit clear;
    if (edge_armed) begin
      place = change_place(clear);
      if (clear) begin
        if (dut.tap_ring_request !== 1'b0) finding("ring command", "tap_ring_request rose while trst_n is low");
      end else if (place != "falling") begin
        finding("ring command", $sformatf("tap_ring_request changed to %b at %s", dut.tap_ring_request, place));
        if (dut.tap_ring_request === 1'b1) pending_valid = 0;
      end else if (dut.tap_ring_request === 1'b1) begin
        request_rose = 1;
      end
    end
  end

  // Random instruction loads, scans, pauses, resets and stops of tck
  function automatic logic [3:0] random_instruction();
    case (random_below(10))
      0, 1, 2, 3, 4: return IR_RING;
      5, 6: return IR_MBIST;
      7: return IR_SCAN;
      8: return IR_BYPASS;
      default: return 4'(random_word());
    endcase
  endfunction

  function automatic logic [23:0] random_ring_command();
    logic [5:0] address;
    case (random_below(7))
      0: address = REG_ID;
      1: address = REG_CONTROL;
      2: address = REG_IDLE_LIMIT;
      3: address = REG_STATUS;
      4: address = REG_COUNTERS + random_below(COUNTERS);
      5: address = 6'h3F;
      default: address = REG_SCRATCH;
    endcase
    return {1'(random_word()), 1'b0, address, 16'(random_word())};
  endfunction

  task automatic random_tap_operation();
    logic [63:0] value;
    logic [63:0] captured;
    int length;
    int choice;
    choice = random_below(100);
    if (choice < 18) begin
      u_tap.load_ir(random_instruction(), random_below(5));
    end else if (choice < 78) begin
      length = selected_length(u_tap.instruction);
      value = {random_word(), random_word()};
      if (length == 24) value = {40'h0, random_ring_command()};
      u_tap.scan_dr(length, value, captured, 0, random_below(length + 1));
    end else if (choice < 88) begin
      u_tap.idle(1 + random_below(6));
    end else if (choice < 93) begin
      u_tap.reset_by_tms();
    end else if (choice < 97) begin
      #(random_below(int'(tck_period)) + 0.3);
      tap_reset_pulse(tap_reset_length() + random_below(100));
    end else begin
      tck_stop_from = $realtime;
      tck_stop_until = $realtime + 200.0 + random_below(2000);
      u_tap.idle(2);
    end
  endtask

  task automatic run_update_edge();
    power_up();
    edge_armed = 1;
    progress("update_edge: TAP out of reset, update stages watched");
    for (int operation = 0; operation < UPDATE_OPERATIONS; operation++) begin
      // Slow ring_clk for a while, so that RING updates meet accesses still on their way
      if (operation == UPDATE_OPERATIONS / 2) begin
        ring_period = 1000.0;
        progress("update_edge: ring_clk at 1 MHz");
      end
      if (operation == 3 * UPDATE_OPERATIONS / 4) begin
        ring_period = RING_PERIOD;
        progress("update_edge: ring_clk at 25 MHz");
      end
      random_tap_operation();
      if (operation % 100 == 99) begin
        progress($sformatf("update_edge: %0d operations, %0d update edges, %0d RING updates, %0d requests issued",
                           operation + 1, update_edges, ring_updates, ring_issues));
      end
    end
    u_tap.reset_by_tms();
    u_tap.idle(40);
    edge_armed = 0;
    progress($sformatf("update_edge: %0d update edges, %0d RING updates, %0d requests, %0d of them after Update-DR",
                       update_edges, ring_updates, ring_issues, delayed_issues));
    if (ring_issues == 0) finding("ring command", "no request was issued");
  endtask
