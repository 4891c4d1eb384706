// Register ring transfer, core clock end
module dsb_ring_core_side (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             transfer_request,
  output logic             transfer_ack,
  input  logic             ring_enable,
  input  logic [15:0]      ring_idle_limit,
  input  logic [8:0][15:0] counter_values,
  input  logic [5:0]       half_state,
  output logic [8:0][15:0] held_counter_values,
  output logic [5:0]       held_half_state,
  output logic             cfg_enable,
  output logic [15:0]      cfg_idle_limit
);

  logic request_sync;
  logic ack_q;
  logic exchange;
  logic [3:0] settle_count_q;
  logic settled;
  logic enable_q;
  logic [15:0] idle_limit_q;
  logic [8:0][15:0] counters_q;
  logic [5:0] half_state_q;

  dsb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (transfer_request),
    .q     (request_sync)
  );

  // Wait 16 cycles after reset before the first exchange. The ring node can
  // still see the acknowledge from before the reset for three ring_clk
  // edges, and copies the held values in any of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count_q <= '0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 4'd1;
    end
  end

  assign settled = settle_count_q == 4'd15;
  assign exchange = request_sync && !ack_q && settled;

  // Exchange on a new request, release when it falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      enable_q <= 1'b1;
      idle_limit_q <= 16'h0100;
    end else if (exchange) begin
      ack_q <= 1'b1;
      enable_q <= ring_enable;
      idle_limit_q <= ring_idle_limit;
    end else if (!request_sync) begin
      ack_q <= 1'b0;
    end
  end

  // Keep the held values through rst_n, because the ring node can still see
  // the acknowledge for two ring_clk edges after the reset drops it
  always_ff @(posedge clk) begin
    if (exchange) begin
      counters_q <= counter_values;
      half_state_q <= half_state;
    end
  end

  assign transfer_ack = ack_q;
  assign held_counter_values = counters_q;
  assign held_half_state = half_state_q;
  assign cfg_enable = enable_q;
  assign cfg_idle_limit = idle_limit_q;

  // Crossing rule. The node's snapshot may change only once its request has
  // been low for two clk edges and the core sees it low.
  snapshot_held: assert property (
    @(posedge clk)
    $changed({ring_enable, ring_idle_limit})
    |-> !$past(transfer_request || request_sync) && !$past(transfer_request, 2)
  );

endmodule
