// Buffer SRAM model with planted faults
`timescale 1ns/1ps

// The testbench may not reach inside the design, so a BIST run against a
// faulty macro needs the fault in the macro's own model. This model stands
// in for the kit's and behaves as it does until a plusarg names this macro
// by the N of its instance's g_macro[N], which the synthesized and final
// netlists keep inside their escaped names.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int WORDS = 512;

  // Port select
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  logic [63:0] memory [WORDS];
  logic [63:0] read_q;

  // Planted faults
  int          macro_index;
  bit          faulty;
  logic [63:0] stuck_low;
  logic [63:0] stuck_high;
  int          address_bit;
  int          transition_word;
  int          transition_bit;

  // Fault-free copy, to report the first read that a fault changes
  logic [63:0] reference [WORDS];
  int          bist_accesses;
  bit          reported;

  function automatic int index_in_path(string path);
    int value;
    for (int position = 0; position + 8 <= path.len(); position++) begin
      if (path.substr(position, position + 7) == "g_macro[") begin
        if ($sscanf(path.substr(position + 8, path.len() - 1), "%d", value) == 1) return value;
      end
    end
    return -1;
  endfunction

  // Plant the faults that name this macro
  initial begin
    string text;
    int    found;
    int    macro;
    int    first;
    int    second;
    bit    asked;
    macro_index = index_in_path($sformatf("%m"));
    faulty = 0;
    stuck_low = '0;
    stuck_high = '0;
    address_bit = -1;
    transition_word = -1;
    transition_bit = 0;
    bist_accesses = 0;
    reported = 0;
    asked = 0;

    // Data bit stuck at 0 or 1 at every word (+sram_stuck_at_0=MACRO:BIT)
    if ($value$plusargs("sram_stuck_at_0=%s", text)) begin
      asked = 1;
      found = $sscanf(text, "%d:%d", macro, first);
      if (found == 2 && macro == macro_index && macro >= 0) begin
        stuck_low[first] = 1'b1;
        faulty = 1;
        $display("sram model: macro %0d, data bit %0d stuck at 0", macro_index, first);
      end
    end

    if ($value$plusargs("sram_stuck_at_1=%s", text)) begin
      asked = 1;
      found = $sscanf(text, "%d:%d", macro, first);
      if (found == 2 && macro == macro_index && macro >= 0) begin
        stuck_high[first] = 1'b1;
        faulty = 1;
        $display("sram model: macro %0d, data bit %0d stuck at 1", macro_index, first);
      end
    end

    // Address bit held at 0 in the decoder (+sram_address_stuck=MACRO:BIT)
    if ($value$plusargs("sram_address_stuck=%s", text)) begin
      asked = 1;
      found = $sscanf(text, "%d:%d", macro, first);
      if (found == 2 && macro == macro_index && macro >= 0) begin
        address_bit = first;
        faulty = 1;
        $display("sram model: macro %0d, address bit %0d held at 0", macro_index, first);
      end
    end

    // One cell that no write can raise from 0 (+sram_transition=MACRO:WORD:BIT)
    if ($value$plusargs("sram_transition=%s", text)) begin
      asked = 1;
      found = $sscanf(text, "%d:%d:%d", macro, first, second);
      if (found == 3 && macro == macro_index && macro >= 0) begin
        transition_word = first;
        transition_bit = second;
        faulty = 1;
        $display("sram model: macro %0d, word %0d bit %0d cannot rise", macro_index, first, second);
      end
    end

    // A fault that can find no macro would let the run pass for the wrong reason
    if (asked && macro_index < 0) $error("sram model: no g_macro index in %m");
  end

  // One access a cycle on the selected port, with write-through
  always @(posedge clock) begin : access
    logic [8:0]  target;
    logic [63:0] word;
    logic [63:0] good;

    target = address;
    if (address_bit >= 0) target[address_bit] = 1'b0;

    if (enable == 1'b1 && write == 1'b1) begin
      word = (memory[target] & ~mask) | (data & mask);
      if (target == transition_word) word[transition_bit] = word[transition_bit] & memory[target][transition_bit];
      memory[target] <= word;
      if (read == 1'b1) read_q <= word;
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_q <= memory[target];
    end

    // Follow a fault-free macro and report the first BIST read that differs
    if (faulty) begin
      if (enable == 1'b1 && write == 1'b1) begin
        reference[address] <= (reference[address] & ~mask) | (data & mask);
      end else if (A_BIST_EN == 1'b1 && enable == 1'b1 && read == 1'b1) begin
        good = reference[address];
        word = (memory[target] & ~stuck_low) | stuck_high;
        if (!reported && word !== good) begin
          reported = 1;
          $display("sram model: macro %0d first reads wrong at BIST access %0d, word %0d: 0x%016h, fault-free 0x%016h",
                   macro_index, bist_accesses, address, word, good);
        end
      end
      if (A_BIST_EN != 1'b1) begin
        bist_accesses = 0;
        reported = 0;
      end else if (enable == 1'b1) begin
        bist_accesses = bist_accesses + 1;
      end
    end
  end

  assign A_DOUT = (read_q & ~stuck_low) | stuck_high;

endmodule
