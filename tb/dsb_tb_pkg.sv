// Testbench package
`timescale 1ns/1ps
package dsb_tb_pkg;

  // Sub-dataset geometry
  localparam int ROWS = 64;
  localparam int ROW_BYTES = 480;
  localparam int HEADER_BYTES = 4;
  localparam int PAIR_BYTES = HEADER_BYTES + ROW_BYTES;
  localparam int SUBDATASET_BYTES = ROWS * ROW_BYTES;
  localparam int ROW_WORDS = 60;
  localparam int BEATS = ROWS * ROW_WORDS;
  localparam int LANES = 16;
  localparam int BYTE_GAP = 8;
  localparam int PAIR_CYCLES = PAIR_BYTES * BYTE_GAP;
  localparam int MAX_ERASURES = 10;

  // Reference cases
  localparam int CASES = 10;
  localparam int CASE_CLEAN = 0;
  localparam int CASE_WORST_LOAD = 3;
  localparam string CASE_NAMES [CASES] = '{
    "clean", "c1_errors", "c2_erasures", "worst_load", "mixed_c2",
    "missing_rows", "bad_headers", "too_many", "uncorrectable_columns",
    "c1_locator_rules"
  };

  // Row plans in the case files, and two of the bench's own
  localparam int ROW_GOOD = 0;
  localparam int ROW_SKIP = 1;
  localparam int ROW_BAD_HEADER = 2;
  localparam int ROW_CORRECTED = 3;
  localparam int ROW_FOREIGN = 4;

  // Register addresses
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_IDLE_LIMIT = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_SCRATCH = 6'h04;
  localparam logic [5:0] REG_COUNTERS = 6'h10;

  // Reset values
  localparam logic [15:0] ID_VALUE = 16'h05B1;
  localparam logic [15:0] CONTROL_RESET = 16'h0001;
  localparam logic [15:0] IDLE_LIMIT_RESET = 16'h0100;

  // Counters, in address order
  localparam int COUNTERS = 9;
  localparam int HEADER_ERRORS = 0;
  localparam int DUPLICATE_ROWS = 1;
  localparam int DROPPED_ROWS = 2;
  localparam int MISSING_ROWS = 3;
  localparam int C1_CORRECTED_BYTES = 4;
  localparam int C1_FAILED_ROWS = 5;
  localparam int C2_CORRECTED_BYTES = 6;
  localparam int C2_FAILED_COLUMNS = 7;
  localparam int SUBDATASETS_OUT = 8;
  localparam string COUNTER_NAMES [COUNTERS] = '{
    "HEADER_ERRORS", "DUPLICATE_ROWS", "DROPPED_ROWS", "MISSING_ROWS",
    "C1_CORRECTED_BYTES", "C1_FAILED_ROWS", "C2_CORRECTED_BYTES",
    "C2_FAILED_COLUMNS", "SUBDATASETS_OUT"
  };

  // TAP instructions
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_SCAN = 4'b1000;
  localparam logic [3:0] IR_MBIST = 4'b1001;
  localparam logic [3:0] IR_RING = 4'b1010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // Half states in STATUS
  localparam int HALF_FREE = 0;
  localparam int HALF_FILLING = 1;
  localparam int HALF_FINISHING_C1 = 2;
  localparam int HALF_IN_C2 = 3;
  localparam int HALF_STREAMING = 4;

  typedef logic [15:0] counter_set_t [COUNTERS];
  typedef int row_kinds_t [ROWS];

  // One codeword pair on a lane. Its row bytes come from data_case, as
  // received or, with corrected set, as the case's decoded output.
  typedef struct {
    int     case_index;
    int     data_case;
    bit     corrected;
    int     row;
    int     tid;
    int     header1;
    int     header2;
    bit     bad_crc;
    bit     no_start;
    int     length;
    int     corrupt_bytes;
    longint start;
  } pair_t;

  // axis_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // One packet that the stream must carry
  localparam int PACKET_CASE = 0;
  localparam int PACKET_ROWS = 1;

  typedef struct {
    int        tid;
    int        kind;
    int        case_index;
    bit [63:0] landed;
    bit        may_close;
  } packet_t;

  typedef struct {
    int      tid;
    longint  first_edge;
    realtime first_time;
    longint  last_edge;
    realtime last_time;
    bit      closed_early;
    int      beats;
  } packet_record_t;

  // TAP controller states
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR,
    TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Header CRC-8, polynomial 0x07, most significant bit first
  function automatic logic [7:0] header_crc(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2);
    logic [23:0] message;
    logic [7:0] crc;
    logic feedback;
    message = {byte0, byte1, byte2};
    crc = 8'h00;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      feedback = crc[7] ^ message[bit_index];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // Ring addresses
  function automatic bit register_known(logic [5:0] address);
    return address <= REG_SCRATCH || (address >= REG_COUNTERS && address < REG_COUNTERS + COUNTERS);
  endfunction

  function automatic bit register_writable(logic [5:0] address);
    return address == REG_CONTROL || address == REG_IDLE_LIMIT || address == REG_SCRATCH;
  endfunction

  function automatic bit frame_error(logic [7:0] command);
    logic [5:0] address;
    address = command[5:0];
    return !register_known(address) || (command[7] && !register_writable(address));
  endfunction

  // Random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h1;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Misses and progress
  localparam int MISS_LIMIT = 12;
  int misses = 0;

  function automatic void progress(string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  function automatic void miss(string text);
    misses++;
    $display("[%t] MISS %s", $realtime, text);
    if (misses >= MISS_LIMIT) begin
      $display("stopping after %0d misses", misses);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Stop a run whose next steps depend on what just failed
  function automatic void abandon(string text);
    misses++;
    $display("[%t] MISS %s", $realtime, text);
    $display("run abandoned after %0d misses", misses);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Case store
  logic [7:0]  case_rx [CASES * SUBDATASET_BYTES];
  logic [3:0]  case_rows [CASES * ROWS];
  logic [79:0] case_out [CASES * BEATS];
  logic [15:0] case_counts [CASES * COUNTERS];
  bit          case_loaded [CASES] = '{default: 1'b0};

  // Count the data lines of a hex file, or return -1 when it cannot be opened
  function automatic int hex_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") count++;
    end
    $fclose(handle);
    return count;
  endfunction

  function automatic bit check_file(string path, int lines);
    int found;
    found = hex_lines(path);
    if (found < 0) begin
      miss($sformatf("case file %s cannot be read", path));
      return 0;
    end
    if (found != lines) begin
      miss($sformatf("case file %s has %0d lines, not %0d", path, found, lines));
      return 0;
    end
    return 1;
  endfunction

  function automatic void load_case(int index);
    string base;
    bit good;
    if (case_loaded[index]) return;
    base = {"tests/cases/", CASE_NAMES[index]};
    good = check_file({base, ".rx.hex"}, SUBDATASET_BYTES);
    good &= check_file({base, ".rows.hex"}, ROWS);
    good &= check_file({base, ".out.hex"}, BEATS);
    good &= check_file({base, ".cnt.hex"}, COUNTERS);
    if (!good) abandon($sformatf("case %s is not complete", CASE_NAMES[index]));
    $readmemh({base, ".rx.hex"}, case_rx, index * SUBDATASET_BYTES, (index + 1) * SUBDATASET_BYTES - 1);
    $readmemh({base, ".rows.hex"}, case_rows, index * ROWS, (index + 1) * ROWS - 1);
    $readmemh({base, ".out.hex"}, case_out, index * BEATS, (index + 1) * BEATS - 1);
    $readmemh({base, ".cnt.hex"}, case_counts, index * COUNTERS, (index + 1) * COUNTERS - 1);
    case_loaded[index] = 1;
  endfunction

  function automatic logic [7:0] row_byte(int case_index, int row, int position);
    return case_rx[case_index * SUBDATASET_BYTES + row * ROW_BYTES + position];
  endfunction

  function automatic int row_plan(int case_index, int row);
    return int'(case_rows[case_index * ROWS + row]);
  endfunction

  function automatic logic [79:0] out_beat(int case_index, int beat);
    return case_out[case_index * BEATS + beat];
  endfunction

  function automatic logic [15:0] case_count(int case_index, int counter);
    return case_counts[case_index * COUNTERS + counter];
  endfunction

  // Row byte of a case after decoding, valid where the case's mask is set
  function automatic logic [7:0] corrected_byte(int case_index, int row, int position);
    logic [79:0] word;
    word = out_beat(case_index, row * ROW_WORDS + position / 8);
    return word[(position % 8) * 8 +: 8];
  endfunction

  // Bytes in which a row as received, or as another case sends it, differs from the decoded row
  function automatic int row_errors(int case_index, int row, int data_case);
    int count;
    count = 0;
    for (int position = 0; position < ROW_BYTES; position++) begin
      if (row_byte(data_case, row, position) != corrected_byte(case_index, row, position)) count++;
    end
    return count;
  endfunction

  // Byte of a codeword pair as the lane sends it
  function automatic logic [7:0] pair_byte(pair_t pair, int position);
    logic [7:0] crc;
    logic [7:0] value;
    case (position)
      0: return pair.tid[7:0];
      1: return pair.header1[7:0];
      2: return pair.header2[7:0];
      3: begin
        crc = header_crc(pair.tid[7:0], pair.header1[7:0], pair.header2[7:0]);
        return pair.bad_crc ? crc ^ 8'hA5 : crc;
      end
      default: begin
        if (pair.corrected) value = corrected_byte(pair.data_case, pair.row, position - HEADER_BYTES);
        else value = row_byte(pair.data_case, pair.row, position - HEADER_BYTES);
        if (position - HEADER_BYTES < pair.corrupt_bytes) value = ~value;
        return value;
      end
    endcase
  endfunction

  function automatic pair_t make_pair(int case_index, int row, int tid);
    pair_t pair;
    pair.case_index = case_index;
    pair.data_case = case_index;
    pair.corrected = 0;
    pair.row = row;
    pair.tid = tid;
    pair.header1 = row;
    pair.header2 = 0;
    pair.bad_crc = 0;
    pair.no_start = 0;
    pair.length = PAIR_BYTES;
    pair.corrupt_bytes = 0;
    pair.start = 0;
    return pair;
  endfunction

  function automatic int count_ones(bit [63:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 64; index++) count += value[index];
    return count;
  endfunction

endpackage
