// Memory BIST with faulty macros

  //--------------------------------------------------------------------------
  // The SRAM model plants one fault of each kind from the run's plusargs,
  // and the bench reads the same plusargs to find the macros that must fail

  localparam int MARCH_CYCLES = 5120;
  localparam int BIST_LIMIT_CYCLES = 5200;

  typedef struct {
    string name;
    int    macro;
    int    first;
    int    second;
  } sram_fault_t;

  function automatic sram_fault_t parse_sram_fault(string name, int fields, bit given, string text);
    sram_fault_t fault;
    int found;
    fault.name = name;
    fault.macro = -1;
    fault.first = -1;
    fault.second = -1;
    if (!given) abandon($sformatf("mbist_faults: no +%s", name));
    if (fields == 2) found = $sscanf(text, "%d:%d", fault.macro, fault.first);
    else found = $sscanf(text, "%d:%d:%d", fault.macro, fault.first, fault.second);
    if (found != fields) abandon($sformatf("mbist_faults: +%s=%s is not %0d numbers", name, text, fields));
    if (fault.macro < 0 || fault.macro > 15) abandon($sformatf("mbist_faults: +%s names macro %0d", name, fault.macro));
    return fault;
  endfunction

  // Place a Capture-DR of the MBIST register in the last tck cycle that ends
  // before the given core cycle, keeping the request set
  task automatic bist_poll_before(input longint target, output logic [17:0] result, output longint captured);
    int lead;
    lead = int'($ceil(4.0 * TCK_PERIOD / clk_period));
    while (cycle + lead < target) u_tap.idle(1);
    bist_scan(1'b1, result);
    captured = u_tap.capture_dr_cycle;
  endtask

  task automatic run_mbist_faults();
    sram_fault_t faults [4];
    string text;
    bit given;
    bit [15:0] expected;
    bit [15:0] halves;
    logic [17:0] result;
    longint requested;
    longint captured;

    // Read the planted faults
    given = $value$plusargs("sram_stuck_at_0=%s", text);
    faults[0] = parse_sram_fault("sram_stuck_at_0", 2, given, text);
    given = $value$plusargs("sram_stuck_at_1=%s", text);
    faults[1] = parse_sram_fault("sram_stuck_at_1", 2, given, text);
    given = $value$plusargs("sram_address_stuck=%s", text);
    faults[2] = parse_sram_fault("sram_address_stuck", 2, given, text);
    given = $value$plusargs("sram_transition=%s", text);
    faults[3] = parse_sram_fault("sram_transition", 3, given, text);
    if (faults[0].first > 63 || faults[1].first > 63 || faults[2].first > 8 ||
        faults[3].first > 511 || faults[3].second > 63) begin
      abandon("mbist_faults: a planted fault lies outside the 512x64 macro");
    end

    // Expect exactly the faulty macros to fail, one fault in each, in both halves
    expected = 16'hFFFF;
    halves = '0;
    foreach (faults[index]) begin
      if (!expected[faults[index].macro]) abandon($sformatf("mbist_faults: two faults in macro %0d", faults[index].macro));
      expected[faults[index].macro] = 1'b0;
      halves[faults[index].macro / 8] = 1'b1;
      progress($sformatf("mbist_faults: +%s in macro %0d", faults[index].name, faults[index].macro));
    end
    if (halves[1:0] !== 2'b11) abandon("mbist_faults: the faults must reach both halves");
    progress($sformatf("mbist_faults: expecting pass bits 0x%04h", expected));

    power_up(0);
    u_tap.load_ir(IR_MBIST);
    bist_scan(1'b0, result);
    if (result !== 18'h0) miss($sformatf("mbist_faults: MBIST register reads 0x%05h before the run", result));

    // First run: March C- alone takes 5,120 cycles from BIST-active, so a
    // poll before then must not see done
    bist_scan(1'b1, result);
    requested = u_tap.update_dr_cycle;
    bist_poll_before(requested + MARCH_CYCLES, result, captured);
    progress($sformatf("mbist_faults: first run, poll %0d cycles after the request reads 0x%05h", captured - requested, result));
    if (captured > requested + MARCH_CYCLES) miss($sformatf("mbist_faults: poll came %0d cycles after the request", captured - requested));
    if (result[1:0] !== 2'b01) miss($sformatf("mbist_faults: BIST-active and done read %02b before March C- can end", result[1:0]));
    bist_scan(1'b1, result);
    progress($sformatf("mbist_faults: first run, poll %0d cycles after the request reads 0x%05h", u_tap.capture_dr_cycle - requested, result));
    if (result[1:0] !== 2'b11) miss("mbist_faults: first run not done at its second poll");
    if (result[17:2] !== expected) miss($sformatf("mbist_faults: first run, pass bits 0x%04h, expected 0x%04h", result[17:2], expected));

    // Clear the request, which keeps done and the pass bits
    bist_scan(1'b0, result);
    u_tap.idle(4);
    bist_scan(1'b0, result);
    if (result !== {expected, 2'b10}) miss($sformatf("mbist_faults: MBIST register reads 0x%05h after the request cleared", result));

    // Second run: done with the same pass bits within the limit
    bist_scan(1'b1, result);
    requested = u_tap.update_dr_cycle;
    bist_poll_before(requested + BIST_LIMIT_CYCLES, result, captured);
    progress($sformatf("mbist_faults: second run, poll %0d cycles after the request reads 0x%05h", captured - requested, result));
    if (captured > requested + BIST_LIMIT_CYCLES || captured <= requested + MARCH_CYCLES) begin
      miss($sformatf("mbist_faults: poll came %0d cycles after the request", captured - requested));
    end
    if (result[1:0] !== 2'b11) miss($sformatf("mbist_faults: BIST not done %0d cycles after the request", captured - requested));
    if (result[17:2] !== expected) miss($sformatf("mbist_faults: second run, pass bits 0x%04h, expected 0x%04h", result[17:2], expected));
    bist_scan(1'b0, result);
    u_tap.idle(4);
    bist_scan(1'b0, result);
    if (result !== {expected, 2'b10}) miss($sformatf("mbist_faults: MBIST register reads 0x%05h after the second run", result));
    progress($sformatf("mbist_faults: pass bits 0x%04h kept after the request cleared", result[17:2]));
  endtask
