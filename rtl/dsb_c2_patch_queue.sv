// C2 patch queue
module dsb_c2_patch_queue #(
  parameter int DEPTH = 4,
  parameter bit REREAD = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,

  input  logic        push,
  input  logic [5:0]  push_row,
  input  logic [5:0]  push_word,
  input  logic [7:0]  push_mask,
  input  logic [63:0] push_data,
  input  logic        push_erased,
  output logic        full,
  output logic        empty,

  output logic        read_valid,
  output logic [5:0]  read_row,
  output logic [5:0]  read_word,
  input  logic        read_taken,
  input  logic        return_valid,
  input  logic [63:0] return_data,

  output logic        write_valid,
  output logic [5:0]  write_row,
  output logic [5:0]  write_word,
  output logic [7:0]  write_mask,
  output logic [63:0] write_data,
  input  logic        write_taken
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS-1:0] issue_q;
  logic [POINTER_BITS-1:0] return_q;
  logic [POINTER_BITS-1:0] head_q;
  logic [2:0]              unread_q;
  logic [2:0]              waiting_q;
  logic [2:0]              ready_q;
  logic [2:0]              used_q;

  logic [DEPTH-1:0][5:0]  row_q;
  logic [DEPTH-1:0][5:0]  word_q;
  logic [DEPTH-1:0][7:0]  mask_q;
  logic [DEPTH-1:0][63:0] data_q;
  logic [DEPTH-1:0]       erased_q;

  logic return_here;

  assign return_here = REREAD && return_valid;

  // Store the entries, data updated in place when the word comes back.
  // An erased row takes the decoded bytes as they are, so its word is read
  // back only to keep the entries in order.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        push_here;
    logic        update_here;
    logic        data_clk;
    logic [63:0] slot_data_q;

    assign push_here = push && (tail_q == slot);
    assign update_here = return_here && (return_q == slot) && !erased_q[slot];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_q[slot] <= 6'd0;
        word_q[slot] <= 6'd0;
        mask_q[slot] <= 8'h00;
      end else if (push_here) begin
        row_q[slot] <= push_row;
        word_q[slot] <= push_word;
        mask_q[slot] <= push_mask;
      end
    end

    dsb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (push_here | update_here),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_data_q <= 64'h0;
      end else if (push_here) begin
        slot_data_q <= push_data;
      end else begin
        slot_data_q <= slot_data_q ^ return_data;
      end
    end

    assign data_q[slot] = slot_data_q;
  end

  // Mark the entries of erased rows
  if (REREAD) begin : g_erased
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        erased_q <= '0;
      end else if (push) begin
        erased_q[tail_q] <= push_erased;
      end
    end
  end else begin : g_kept
    assign erased_q = '0;
  end

  // Move the pointers and count the occupancy
  logic read_step;
  logic return_step;

  assign read_step = REREAD && read_taken;
  assign return_step = return_here;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= '0;
      issue_q <= '0;
      return_q <= '0;
      head_q <= '0;
      unread_q <= 3'd0;
      waiting_q <= 3'd0;
      ready_q <= 3'd0;
      used_q <= 3'd0;
    end else if (clear) begin
      tail_q <= '0;
      issue_q <= '0;
      return_q <= '0;
      head_q <= '0;
      unread_q <= 3'd0;
      waiting_q <= 3'd0;
      ready_q <= 3'd0;
      used_q <= 3'd0;
    end else begin
      used_q <= used_q + {2'd0, push} - {2'd0, write_taken};
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end
      if (read_step) begin
        issue_q <= issue_q + 1'b1;
      end
      if (return_step) begin
        return_q <= return_q + 1'b1;
      end
      if (write_taken) begin
        head_q <= head_q + 1'b1;
      end
      if (REREAD) begin
        unread_q <= unread_q + {2'd0, push} - {2'd0, read_step};
        waiting_q <= waiting_q + {2'd0, read_step} - {2'd0, return_step};
        ready_q <= ready_q + {2'd0, return_step} - {2'd0, write_taken};
      end else begin
        ready_q <= ready_q + {2'd0, push} - {2'd0, write_taken};
      end
    end
  end

  assign full = (used_q == 3'(DEPTH));
  assign empty = (used_q == 3'd0);

  assign read_valid = REREAD && (unread_q != 3'd0);
  assign read_row = row_q[issue_q];
  assign read_word = word_q[issue_q];

  assign write_valid = (ready_q != 3'd0);
  assign write_row = row_q[head_q];
  assign write_word = word_q[head_q];
  assign write_mask = mask_q[head_q];
  assign write_data = data_q[head_q];

  // Check internal rules
  assert property (@(posedge clk) disable iff (!rst_n) (!push || !full))
    else $error("C2 patch queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) (!return_valid || !REREAD || (waiting_q != 3'd0)))
    else $error("C2 patch data returned with no read in flight");
  assert property (@(posedge clk) disable iff (!rst_n) (!write_valid || (write_mask != 8'h00)))
    else $error("C2 patch write with an empty mask");

endmodule
