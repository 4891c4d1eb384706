// Buffer channel read merge
module dsb_buffer_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       read_select,
  input  logic [3:0][63:0] capture_data,
  output logic [63:0]      merge_data
);

  logic [3:0]  macro_read_q;
  logic [3:0]  capture_valid_q;
  logic [63:0] merge_next;
  logic [63:0] merge_q;

  // Follow each read to its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read_q <= '0;
      capture_valid_q <= '0;
    end else begin
      macro_read_q <= read_select;
      capture_valid_q <= macro_read_q;
    end
  end

  // Pass on the capture that was read, or zero
  always_comb begin
    merge_next = '0;
    for (int i = 0; i < 4; i++) begin
      merge_next = merge_next | (capture_data[i] & {64{capture_valid_q[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_q <= '0;
    end else begin
      merge_q <= merge_next;
    end
  end

  assign merge_data = merge_q;

  one_capture: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0(capture_valid_q)
  );

endmodule
