// Buffer SRAM wrapper
module dsb_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic        write_select,
  input  logic        read_select,
  input  logic [8:0]  write_address,
  input  logic [8:0]  read_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_mask,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] capture_data
);

  logic        macro_enable;
  logic        bist_enable;
  logic [8:0]  macro_address;
  logic [63:0] bit_mask;
  logic [63:0] macro_data;
  logic        macro_read;
  logic        read_q;
  logic        capture_clk;
  logic [63:0] capture_q;

  // Access select
  assign macro_enable = (write_select | read_select) & ~(scan_en | bist_active);
  assign macro_address = write_select ? write_address : read_address;

  // Hold the BIST port still during shift too, because the BIST registers
  // are on the chains and would write random words into the array
  assign bist_enable = bist_men & ~scan_en;

  // Expand the byte mask
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{write_mask[i]}};
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_select),
    .A_REN       (read_select),
    .A_ADDR      (macro_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_active),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Mark a read on either port
  assign macro_read = (macro_enable & read_select) | (bist_active & bist_enable & bist_ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= macro_read;
    end
  end

  // Capture register
  dsb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= macro_data;
    end
  end

  assign capture_data = capture_q;

  // Access rules
  logic macro_access;

  assign macro_access = macro_enable | bist_enable;

  bist_switch_quiet: assert property (
    @(posedge clk) disable iff (!rst_n)
    $changed(bist_active) |-> !macro_access && !$past(macro_access)
  );

  read_write_apart: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_select && read_select)
  );

endmodule
