// Reset release synchronizer
module dsb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic hold_n;
  logic stage1_q;
  logic stage2_q;

  // Hold the stages in reset during test mode, so that leaving it releases cleanly
  assign hold_n = arst_n & ~test_mode;

  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Let the tester drive the reset directly in test mode
  assign rst_n = test_mode ? arst_n : stage2_q;

endmodule
