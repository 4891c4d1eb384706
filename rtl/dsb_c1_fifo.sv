// C1 first-in first-out store
module dsb_c1_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [INDEX_BITS-1:0]        write_index_q;
  logic [INDEX_BITS-1:0]        read_index_q;
  logic [COUNT_BITS-1:0]        count_q;
  logic [DEPTH-1:0][WIDTH-1:0]  entry_value;

  assign empty = (count_q == '0);
  assign full = (count_q == FULL_COUNT);
  assign head = entry_value[read_index_q];

  // Hold each entry behind its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value_q;

    dsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index_q == INDEX_BITS'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= push_data;
      end
    end

    assign entry_value[index] = value_q;
  end

  // Advance pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else if (clear) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_index_q <= (write_index_q == LAST_INDEX) ? '0 : write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= (read_index_q == LAST_INDEX) ? '0 : read_index_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Check for overflow and underflow
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full))
    else $error("dsb_c1_fifo: push while full");
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty))
    else $error("dsb_c1_fifo: pop while empty");

endmodule
