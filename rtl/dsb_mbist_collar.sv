// Memory BIST collar for one macro
module dsb_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic [8:0]  op_address,
  input  logic        op_data,
  input  logic        run_start,
  input  logic [63:0] capture_data,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,
  output logic [63:0] bist_bm,
  output logic        pass
);

  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [8:0] address_q;
  logic       data_q;
  logic [1:0] check_q;
  logic [1:0] expect_q;
  logic       pass_q;
  logic       mismatch;

  // Register the broadcast operation beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      address_q <= '0;
      data_q <= 1'b0;
    end else begin
      men_q <= op_valid;
      wen_q <= op_valid && op_write;
      ren_q <= op_valid && !op_write;
      address_q <= op_address;
      data_q <= op_data;
    end
  end

  // Delay the expected word to the capture register. A read driven from
  // this collar's register at edge n is sampled by the macro at n+1, whose
  // A_DOUT changes at that same edge. The capture register takes it at n+2,
  // and the compare below acts at n+3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= '0;
      expect_q <= '0;
    end else begin
      check_q <= {check_q[0], ren_q};
      expect_q <= {expect_q[0], data_q};
    end
  end

  assign mismatch = capture_data != {64{expect_q[1]}};

  // Hold the pass bit through rst_n, because the TAP can still see done for
  // two tck edges after the reset clears it and then takes this bit
  always_ff @(posedge clk) begin
    if (run_start) begin
      pass_q <= 1'b1;
    end else if (check_q[1] && mismatch) begin
      pass_q <= 1'b0;
    end
  end

  assign bist_men = men_q;
  assign bist_wen = wen_q;
  assign bist_ren = ren_q;
  assign bist_addr = address_q;
  assign bist_din = {64{data_q}};
  assign bist_bm = {64{1'b1}};
  assign pass = pass_q;

endmodule
