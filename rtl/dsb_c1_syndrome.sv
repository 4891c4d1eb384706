// C1 syndrome unit
module dsb_c1_syndrome
  import dsb_gf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 test_enable,
  input  logic                 word_valid,
  input  logic [63:0]          word_data,
  input  logic                 take,
  output logic                 complete,
  output logic [1:0][9:0][7:0] syndromes
);

  localparam logic [5:0] LAST_WORD = 6'd59;

  logic                 valid_q;
  logic [63:0]          data_q;
  logic [5:0]           count_q;
  logic                 complete_q;
  logic                 syndrome_clk;
  logic [1:0][9:0][7:0] syndrome_q;
  logic [1:0][9:0][7:0] syndrome_next;

  // Register the returned word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= '0;
    end else begin
      valid_q <= word_valid && !clear;
      data_q <= word_data;
    end
  end

  // Fold four symbols of each codeword into every syndrome
  for (genvar codeword = 0; codeword < 2; codeword++) begin : g_codeword
    logic [7:0] symbol0;
    logic [7:0] symbol1;
    logic [7:0] symbol2;
    logic [7:0] symbol3;

    assign symbol0 = data_q[8*codeword +: 8];
    assign symbol1 = data_q[16 + 8*codeword +: 8];
    assign symbol2 = data_q[32 + 8*codeword +: 8];
    assign symbol3 = data_q[48 + 8*codeword +: 8];

    for (genvar index = 0; index < 10; index++) begin : g_syndrome
      localparam logic [7:0] POWER1 = gf_alpha_pow(index);
      localparam logic [7:0] POWER2 = gf_alpha_pow(2 * index);
      localparam logic [7:0] POWER3 = gf_alpha_pow(3 * index);
      localparam logic [7:0] POWER4 = gf_alpha_pow(4 * index);

      logic [7:0] previous;

      assign previous = (count_q == '0) ? 8'h00 : syndrome_q[codeword][index];
      assign syndrome_next[codeword][index] = gf_mul(previous, POWER4)
                                            ^ gf_mul(symbol0, POWER3)
                                            ^ gf_mul(symbol1, POWER2)
                                            ^ gf_mul(symbol2, POWER1)
                                            ^ symbol3;
    end
  end

  dsb_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (test_enable),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_q <= '0;
    end else begin
      syndrome_q <= syndrome_next;
    end
  end

  // Count words and flag the last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      complete_q <= 1'b0;
    end else if (clear) begin
      count_q <= '0;
      complete_q <= 1'b0;
    end else begin
      if (valid_q) begin
        count_q <= (count_q == LAST_WORD) ? '0 : count_q + 1'b1;
      end
      if (valid_q && (count_q == LAST_WORD)) begin
        complete_q <= 1'b1;
      end else if (take) begin
        complete_q <= 1'b0;
      end
    end
  end

  assign complete = complete_q;
  assign syndromes = syndrome_q;

  // Check the hand-over against the next row
  assert property (@(posedge clk) disable iff (!rst_n) !(complete_q && !take && valid_q))
    else $error("dsb_c1_syndrome: next row arrived before the finished one was taken");

endmodule
