// Round-robin lane arbiter
module dsb_ingest_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] request,
  input  logic        advance,
  output logic        grant_valid,
  output logic [3:0]  grant_index
);

  logic [3:0]  last_q;
  logic [15:0] above_last;
  logic [3:0]  first_above;
  logic [3:0]  first_any;

  // Mask off lanes up to the last grant
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      above_last[lane] = request[lane] && (lane > int'(last_q));
    end
  end

  // Find the lowest requesting lane in each set
  always_comb begin
    first_above = 4'd0;
    first_any = 4'd0;
    for (int lane = 15; lane >= 0; lane--) begin
      if (above_last[lane]) begin
        first_above = 4'(lane);
      end
      if (request[lane]) begin
        first_any = 4'(lane);
      end
    end
  end

  assign grant_valid = |request;
  assign grant_index = (|above_last) ? first_above : first_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 4'd15;
    end else if (advance && grant_valid) begin
      last_q <= grant_index;
    end
  end

endmodule
