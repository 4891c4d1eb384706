// Streamer output FIFO
module dsb_streamer_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [POINTER_WIDTH-1:0]    write_pointer_q;
  logic [POINTER_WIDTH-1:0]    read_pointer_q;
  logic [COUNT_WIDTH-1:0]      count_q;

  // Store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_pointer_q == POINTER_WIDTH'(i)) begin
          entry_q[i] <= push_data;
        end
      end
    end
  end

  // Pointers and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else if (flush) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Select the head entry; the pointer never passes the last entry
  always_comb begin
    head_data = entry_q[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer_q == POINTER_WIDTH'(i)) begin
        head_data = entry_q[i];
      end
    end
  end
  assign empty = (count_q == '0);

  no_overflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    push && !pop && !flush |-> count_q != FULL_COUNT
  );

  no_underflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    pop && !flush |-> !empty
  );

endmodule
