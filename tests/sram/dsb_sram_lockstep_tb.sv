// Lockstep of the testbench's SRAM model with the kit's
`timescale 1ns / 1ps

// Both models are named RM_IHPSG13_1P_512x64_c2_bm_bist, so the own model
// is compiled from a renamed copy (dsb_sram_model_own).
//
// Rules of the macro that the stimulus keeps, and why:
// * A_DLY is tied to 1, as the datasheet recommends. The functional
//   model does not read it.
// * One cycle before and after A_BIST_EN changes, no read, write or
//   write-through (datasheet, Operation Tables): the last edge with the
//   old A_BIST_EN and the first edge with the new one see A_MEN and
//   A_BIST_MEN both 0, and their other pins stay random. The macro
//   switches its clock, enables, address and data together on
//   A_BIST_EN, and the datasheet gives no behaviour for an access next
//   to the change, so there is none to compare. rtl/dsb_sram.sv asserts
//   the same rule (bist_switch_quiet).
// * Inputs change 8 ns after the A_CLK edge, when both clocks are low and
//   at least 2 ns before either next edge, so that no input moves at an
//   edge (the setup and hold arcs of every input) and A_BIST_EN moves
//   while both clocks are low, so that the clock select makes no edge of
//   its own. Each clock is high for 5 ns, above the datasheet's minimum
//   pulse width (0.12 to 0.4 ns).
// * Only 0 and 1 are driven. The pins of the unselected port are random
//   and so present accesses that both models must ignore.
// Beyond the design's use: the functional port writes and reads in one
// cycle (write-through), which the macro allows and rtl/dsb_sram.sv never
// does (read_write_apart).
//
// Clocks: in the first half of the run A_BIST_CLK is A_CLK, as
// rtl/dsb_sram.sv wires them; in the second half it rises 2 ns after
// A_CLK, so that a model that clocks a port from the other port's clock
// differs at the compare 1 ns after A_CLK.
//

module dsb_sram_lockstep_tb;

  localparam real SKEW = 2.0;
  localparam int  WORDS = 512;
  localparam int  HOT_WORDS = 8;
  localparam int  REPORT_LIMIT = 10;
  localparam int  PROGRESS = 500;

  typedef enum int {IDLE, NOOP, READ, WRITE, THROUGH} kind_e;
  localparam int KINDS = 5;
  localparam string KIND_NAMES [KINDS] = '{"idle", "no-op", "read", "write", "write-through"};

  typedef struct {
    logic        bist_en;
    logic        men, wen, ren;
    logic [8:0]  addr;
    logic [63:0] din, bm;
    logic        bist_men, bist_wen, bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din, bist_bm;
    bit          quiet;
    bit          fill;
  } vector_t;

  // Pins, the same for both models
  logic        a_clk = 1'b0;
  logic        a_bist_clk = 1'b0;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [63:0] a_din;
  logic [63:0] a_bm;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [8:0]  a_bist_addr;
  logic [63:0] a_bist_din;
  logic [63:0] a_bist_bm;
  wire  [63:0] kit_dout;
  wire  [63:0] own_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_kit (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (kit_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (a_bist_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm)
  );

  dsb_sram_model_own u_own (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (own_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (a_bist_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm)
  );

  vector_t     vectors [$];
  vector_t     current;
  int          cycle;
  bit          skewed;
  int unsigned seed;
  int          random_cycles;

  int          comparisons = 0;
  int          known = 0;
  int          mismatches = 0;
  int          mismatch_cycles = 0;
  int          first_mismatch = -1;
  int          last_counted = -1;
  int          accesses [2][KINDS];
  int          ignored [2];
  int          fill_writes [2];
  int          quiet_cycles = 0;
  int          switches_on = 0;
  int          switches_off = 0;
  int          rule_breaks = 0;
  int          tied_cycles = 0;
  int          skewed_cycles = 0;
  logic [8:0]  hot [HOT_WORDS];

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Masks: all bits, none, whole bytes as rtl/dsb_sram.sv expands them,
  // random bits, one bit
  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    int unsigned draw;
    draw = $urandom_range(99);
    if (draw < 30) return '1;
    if (draw < 40) return '0;
    if (draw < 65) begin
      for (int i = 0; i < 8; i++) mask[8*i +: 8] = {8{1'($urandom_range(1))}};
      return mask;
    end
    if (draw < 90) return random_word();
    mask = '0;
    mask[$urandom_range(63)] = 1'b1;
    return mask;
  endfunction

  // Most accesses go to a few words, so that reads find recent writes
  function automatic logic [8:0] random_address();
    if ($urandom_range(99) < 60) return hot[$urandom_range(HOT_WORDS - 1)];
    return 9'($urandom_range(WORDS - 1));
  endfunction

  function automatic kind_e kind_of(logic men, logic wen, logic ren);
    if (men !== 1'b1) return IDLE;
    if (wen === 1'b1 && ren === 1'b1) return THROUGH;
    if (wen === 1'b1) return WRITE;
    if (ren === 1'b1) return READ;
    return NOOP;
  endfunction

  // Every pin of both ports random
  function automatic vector_t random_vector(logic bist_en);
    vector_t v;
    v.bist_en = bist_en;
    v.men = 1'($urandom_range(1));
    v.wen = 1'($urandom_range(1));
    v.ren = 1'($urandom_range(1));
    v.addr = random_address();
    v.din = random_word();
    v.bm = random_mask();
    v.bist_men = 1'($urandom_range(1));
    v.bist_wen = 1'($urandom_range(1));
    v.bist_ren = 1'($urandom_range(1));
    v.bist_addr = random_address();
    v.bist_din = random_word();
    v.bist_bm = random_mask();
    v.quiet = 0;
    v.fill = 0;
    return v;
  endfunction

  // One access of the given kind on the selected port
  function automatic void set_access(ref vector_t v, input kind_e kind);
    logic men;
    logic wen;
    logic ren;
    men = kind != IDLE;
    wen = kind == WRITE || kind == THROUGH;
    ren = kind == READ || kind == THROUGH;
    if (kind == IDLE) begin
      wen = 1'($urandom_range(1));
      ren = 1'($urandom_range(1));
    end
    if (v.bist_en) begin
      v.bist_men = men;
      v.bist_wen = wen;
      v.bist_ren = ren;
    end else begin
      v.men = men;
      v.wen = wen;
      v.ren = ren;
    end
  endfunction

  function automatic kind_e random_kind();
    int unsigned draw;
    draw = $urandom_range(99);
    if (draw < 25) return WRITE;
    if (draw < 55) return READ;
    if (draw < 70) return THROUGH;
    if (draw < 80) return NOOP;
    return IDLE;
  endfunction

  // A write-through of one whole word, so that every word is known
  function automatic vector_t fill_vector(logic bist_en, int word);
    vector_t v;
    v = random_vector(bist_en);
    set_access(v, THROUGH);
    if (bist_en) begin
      v.bist_addr = 9'(word);
      v.bist_bm = '1;
    end else begin
      v.addr = 9'(word);
      v.bm = '1;
    end
    v.fill = 1;
    return v;
  endfunction

  // The stimulus: reads of unwritten words, every word filled (half on
  // each port), then random cycles with A_BIST_EN switched at random
  task automatic build_vectors();
    vector_t v;
    logic    bist_en;
    int      left;
    for (int i = 0; i < HOT_WORDS; i++) hot[i] = 9'($urandom_range(WORDS - 1));
    for (int i = 0; i < 4; i++) begin
      v = random_vector(1'b0);
      set_access(v, READ);
      v.addr = 9'(i);
      vectors.push_back(v);
    end
    for (int word = 0; word < WORDS / 2; word++) vectors.push_back(fill_vector(1'b0, word));
    vectors.push_back(random_vector(1'b0));
    for (int word = WORDS / 2; word < WORDS; word++) vectors.push_back(fill_vector(1'b1, word));
    vectors.push_back(random_vector(1'b1));

    bist_en = 1'b0;
    left = $urandom_range(10, 150);
    for (int i = 0; i < random_cycles; i++) begin
      v = random_vector(bist_en);
      set_access(v, random_kind());
      vectors.push_back(v);
      if (--left == 0) begin
        bist_en = !bist_en;
        left = $urandom_range(10, 150);
      end
    end

    // The rule around each change of A_BIST_EN
    for (int i = 1; i < vectors.size(); i++) begin
      if (vectors[i].bist_en != vectors[i - 1].bist_en) begin
        vectors[i - 1].men = 1'b0;
        vectors[i - 1].bist_men = 1'b0;
        vectors[i - 1].quiet = 1;
        vectors[i].men = 1'b0;
        vectors[i].bist_men = 1'b0;
        vectors[i].quiet = 1;
      end
    end
  endtask

  task automatic apply(input vector_t v);
    a_bist_en = v.bist_en;
    a_men = v.men;
    a_wen = v.wen;
    a_ren = v.ren;
    a_addr = v.addr;
    a_din = v.din;
    a_bm = v.bm;
    a_bist_men = v.bist_men;
    a_bist_wen = v.bist_wen;
    a_bist_ren = v.bist_ren;
    a_bist_addr = v.bist_addr;
    a_bist_din = v.bist_din;
    a_bist_bm = v.bist_bm;
  endtask

  // Count the access of each port that the coming edge takes
  function automatic void count(input vector_t v, input int index);
    kind_e functional;
    kind_e bist;
    functional = kind_of(v.men, v.wen, v.ren);
    bist = kind_of(v.bist_men, v.bist_wen, v.bist_ren);
    if (v.quiet) quiet_cycles++;
    if (index > 0 && v.bist_en != vectors[index - 1].bist_en) begin
      if (v.bist_en) switches_on++;
      else switches_off++;
      if (vectors[index - 1].men !== 1'b0 || vectors[index - 1].bist_men !== 1'b0 || v.men !== 1'b0 || v.bist_men !== 1'b0)
        rule_breaks++;
    end
    if (v.bist_en) begin
      if (v.fill) fill_writes[1]++;
      else accesses[1][bist]++;
      if (functional != IDLE && functional != NOOP) ignored[0]++;
    end else begin
      if (v.fill) fill_writes[0]++;
      else accesses[0][functional]++;
      if (bist != IDLE && bist != NOOP) ignored[1]++;
    end
  endfunction

  function automatic string describe(input vector_t v);
    if (v.bist_en) begin
      return $sformatf("A_BIST_EN=1, BIST port %s word %0d, A_BIST_BM=%016h, A_BIST_DIN=%016h",
                       KIND_NAMES[kind_of(v.bist_men, v.bist_wen, v.bist_ren)], v.bist_addr, v.bist_bm, v.bist_din);
    end
    return $sformatf("A_BIST_EN=0, functional port %s word %0d, A_BM=%016h, A_DIN=%016h",
                     KIND_NAMES[kind_of(v.men, v.wen, v.ren)], v.addr, v.bm, v.din);
  endfunction

  // A_DOUT of both models, four-state
  task automatic compare(input string point);
    comparisons++;
    if (!$isunknown(kit_dout)) known++;
    if (own_dout !== kit_dout) begin
      mismatches++;
      if (last_counted != cycle) begin
        mismatch_cycles++;
        last_counted = cycle;
      end
      if (first_mismatch < 0) first_mismatch = cycle;
      if (mismatches <= REPORT_LIMIT) begin
        $display("sram-lockstep: MISMATCH at cycle %0d (%0t, %s, %s clocks): A_DOUT kit %016h, own %016h, bits %016h differ; edge took %s",
                 cycle, $realtime, point, skewed ? "skewed" : "tied", kit_dout, own_dout, kit_dout ^ own_dout,
                 describe(current));
        if (cycle > 0) $display("sram-lockstep:   edge before took %s", describe(vectors[cycle - 1]));
      end
    end
  endtask

  // The own model must run without a planted fault
  task automatic check_no_fault();
    string text;
    bit    clean;
    clean = 1;
    if ($value$plusargs("sram_stuck_at_0=%s", text) || $value$plusargs("sram_stuck_at_1=%s", text) ||
        $value$plusargs("sram_address_stuck=%s", text) || $value$plusargs("sram_transition=%s", text)) begin
      $display("sram-lockstep: a fault plusarg of the own model is given");
      clean = 0;
    end
    if (u_own.faulty !== 1'b0 || u_own.stuck_low !== '0 || u_own.stuck_high !== '0 || u_own.address_bit != -1 ||
        u_own.transition_word != -1) begin
      $display("sram-lockstep: the own model has a fault planted");
      clean = 0;
    end
    if (!clean) begin
      $display("sram-lockstep: FAIL, the own model must run fault-free");
      $fatal(1, "sram-lockstep failed");
    end
    $display("sram-lockstep: own model fault-free (macro index %0d, no fault plusarg, no stuck bit, address or cell)",
             u_own.macro_index);
  endtask

  // u_kit must be the kit's model: the simulator keeps the last of two
  // modules of one name, so a list with the own model under the kit's
  // name would compare it with itself. Only the kit's wrapper holds this
  // core, and only the own model has the fault variables read above.
  task automatic check_models();
    if (u_kit.i_SRAM_1P_behavioral_bm_bist.P_DATA_WIDTH != 64 || u_kit.i_SRAM_1P_behavioral_bm_bist.P_ADDR_WIDTH != 9) begin
      $display("sram-lockstep: FAIL, the kit's core is not 512 x 64");
      $fatal(1, "sram-lockstep failed");
    end
    $display("sram-lockstep: kit model u_kit with its core SRAM_1P_behavioral_bm_bist, 64 bits, 9 address bits");
  endtask

  initial begin
    int cycles;
    bit pass;
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 4000;
    void'($urandom(seed));
    foreach (accesses[port, kind]) accesses[port][kind] = 0;
    ignored = '{0, 0};
    fill_writes = '{0, 0};

    build_vectors();
    cycles = vectors.size();
    $display("sram-lockstep: kit's RM_IHPSG13_1P_512x64_c2_bm_bist against the own model, seed %0d, %0d cycles",
             seed, cycles);

    // The first vector, with both clocks low
    cycle = 0;
    current = vectors[0];
    apply(current);
    count(current, 0);
    #1;
    check_models();
    check_no_fault();
    compare("before the first edge");
    #1;

    // A 10 ns cycle: A_CLK rises at 0 and falls at 5, A_BIST_CLK with it
    // or 2 ns later; A_DOUT is compared at 1, 4 and 9.5, and the next
    // vector applied at 8
    for (cycle = 0; cycle < cycles; cycle++) begin
      skewed = cycle >= cycles / 2;
      if (skewed) skewed_cycles++;
      else tied_cycles++;
      a_clk = 1'b1;
      if (!skewed) a_bist_clk = 1'b1;
      #1;
      compare("1 ns after A_CLK");
      #(SKEW - 1.0);
      if (skewed) a_bist_clk = 1'b1;
      #2;
      compare("2 ns after A_BIST_CLK");
      #1;
      a_clk = 1'b0;
      if (!skewed) a_bist_clk = 1'b0;
      #(SKEW);
      if (skewed) a_bist_clk = 1'b0;
      #1;
      if (cycle + 1 < cycles) begin
        current = vectors[cycle + 1];
        apply(current);
        count(current, cycle + 1);
      end
      #1.5;
      compare("before the next edge");
      #0.5;
      if ((cycle + 1) % PROGRESS == 0 || cycle + 1 == cycles) begin
        $display("sram-lockstep: cycle %0d of %0d, %s clocks, A_BIST_EN=%0d, %0d comparisons, %0d mismatches",
                 cycle + 1, cycles, skewed ? "skewed" : "tied", a_bist_en, comparisons, mismatches);
      end
    end

    $display("sram-lockstep: functional port: %0d fill write-throughs, %0d writes, %0d reads, %0d write-throughs, %0d no-ops, %0d idle",
             fill_writes[0], accesses[0][WRITE], accesses[0][READ], accesses[0][THROUGH], accesses[0][NOOP], accesses[0][IDLE]);
    $display("sram-lockstep: BIST port: %0d fill write-throughs, %0d writes, %0d reads, %0d write-throughs, %0d no-ops, %0d idle",
             fill_writes[1], accesses[1][WRITE], accesses[1][READ], accesses[1][THROUGH], accesses[1][NOOP], accesses[1][IDLE]);
    $display("sram-lockstep: accesses on the unselected port, ignored: %0d functional, %0d BIST",
             ignored[0], ignored[1]);
    $display("sram-lockstep: A_BIST_EN switched on %0d times and off %0d times, %0d quiet cycles, %0d rule breaks",
             switches_on, switches_off, quiet_cycles, rule_breaks);
    $display("sram-lockstep: %0d cycles with A_BIST_CLK tied to A_CLK, %0d with it %.1f ns late",
             tied_cycles, skewed_cycles, SKEW);
    $display("sram-lockstep: %0d comparisons of A_DOUT, %0d with the kit's A_DOUT fully known",
             comparisons, known);

    // The stimulus must have done what it is for
    pass = mismatches == 0;
    foreach (accesses[port, kind]) begin
      if (accesses[port][kind] == 0) begin
        $display("sram-lockstep: no %s on the %s port", KIND_NAMES[kind], port ? "BIST" : "functional");
        pass = 0;
      end
    end
    if (switches_on < 4 || switches_off < 4 || rule_breaks != 0 || ignored[0] == 0 || ignored[1] == 0 ||
        tied_cycles == 0 || skewed_cycles == 0 || known < comparisons * 95 / 100) begin
      $display("sram-lockstep: the stimulus fell short");
      pass = 0;
    end

    if (mismatches > 0) begin
      $display("sram-lockstep: first mismatch at cycle %0d", first_mismatch);
    end
    $display("sram-lockstep: %s, %0d cycles compared, %0d comparisons, %0d mismatches in %0d cycles",
             pass ? "PASS" : "FAIL", cycles, comparisons, mismatches, mismatch_cycles);
    if (!pass) $fatal(1, "sram-lockstep failed");
    $finish;
  end

endmodule
