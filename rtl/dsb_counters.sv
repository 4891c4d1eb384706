// Error and event counters
module dsb_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ev_header_error,
  input  logic             ev_duplicate,
  input  logic             ev_dropped,
  input  logic             ev_missing_valid,
  input  logic [6:0]       ev_missing_count,
  input  logic [3:0]       ev_c1_corrected,
  input  logic             ev_c1_failed,
  input  logic [6:0]       ev_c2_corrected,
  input  logic [3:0]       ev_c2_failed,
  input  logic             ev_packet,
  output logic [8:0][15:0] counter_values
);

  logic [8:0][6:0] increment;

  // Amount for each counter this cycle
  assign increment[0] = {6'd0, ev_header_error};
  assign increment[1] = {6'd0, ev_duplicate};
  assign increment[2] = {6'd0, ev_dropped};
  assign increment[3] = ev_missing_valid ? ev_missing_count : 7'd0;
  assign increment[4] = {3'd0, ev_c1_corrected};
  assign increment[5] = {6'd0, ev_c1_failed};
  assign increment[6] = ev_c2_corrected;
  assign increment[7] = {3'd0, ev_c2_failed};
  assign increment[8] = {6'd0, ev_packet};

  // Saturating counters
  for (genvar index = 0; index < 9; index++) begin : g_counter
    logic [15:0] count_q;
    logic [16:0] sum;

    assign sum = {1'b0, count_q} + {10'd0, increment[index]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 16'h0000;
      end else if (sum[16]) begin
        count_q <= 16'hFFFF;
      end else begin
        count_q <= sum[15:0];
      end
    end

    assign counter_values[index] = count_q;
  end

endmodule
