// Output streamer
module dsb_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stop,
  input  logic         start,
  input  logic         half,
  input  logic [7:0]   sds,
  output logic         done,
  output logic         idle,
  input  logic [479:0] column_fail,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic         rd_half,
  output logic [5:0]   rd_row,
  output logic [5:0]   rd_word,
  input  logic         rdata_valid,
  input  logic [63:0]  rdata,

  output logic [63:0]  axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast,
  output logic [7:0]   axis_tuser,
  output logic [7:0]   axis_tid,
  input  logic         axis_tready,
  output logic         ev_packet
);

  // A word holds its credit for six cycles, from the cycle after its read is
  // taken to its handshake, and the credit count is registered. Seven credits
  // (the port register and six FIFO words) therefore keep one beat a cycle.
  localparam int FIFO_DEPTH = 6;
  localparam logic [2:0] CREDITS = 3'(FIFO_DEPTH + 1);
  localparam logic [5:0] LAST_ROW = 6'd63;
  localparam logic [5:0] LAST_WORD = 6'd59;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_STREAM,
    STATE_STOPPING,
    STATE_CLOSING
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        half_q;
  logic [7:0]  sds_q;
  logic        issuing_q;
  logic [5:0]  issue_row_q;
  logic [5:0]  issue_word_q;
  logic [2:0]  credit_q;
  logic [2:0]  inflight_q;
  logic [5:0]  load_row_q;
  logic [5:0]  load_word_q;
  logic        sent_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [7:0]  out_user_q;
  logic        out_last_q;
  logic        done_q;
  logic        packet_q;
  logic        start_held_q;

  logic        begin_packet;
  logic        read_taken;
  logic        handshake;
  logic        port_free;
  logic        open_after;
  logic        beat_load;
  logic        close_load;
  logic        port_clear;
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_flush;
  logic        fifo_empty;
  logic [63:0] fifo_head;
  logic [63:0] beat_data;

  assign begin_packet = (state_q == STATE_IDLE) & (start | start_held_q) & ~stop & (inflight_q == 3'd0);
  assign read_taken = rd_valid & rd_ready;
  assign handshake = out_valid_q & axis_tready;
  assign port_free = ~out_valid_q | axis_tready;
  assign open_after = (sent_q | handshake) & ~(handshake & out_last_q);
  assign beat_data = fifo_empty ? rdata : fifo_head;

  // Decide the port register and FIFO moves
  always_comb begin
    state_next = state_q;
    beat_load = 1'b0;
    close_load = 1'b0;
    port_clear = 1'b0;
    fifo_push = 1'b0;
    fifo_pop = 1'b0;
    fifo_flush = 1'b0;
    case (state_q)
      STATE_IDLE: begin
        if (begin_packet) begin
          state_next = STATE_STREAM;
        end
      end
      STATE_STREAM: begin
        if (stop) begin
          fifo_flush = 1'b1;
          state_next = STATE_STOPPING;
          if (port_free && open_after) begin
            close_load = 1'b1;
            state_next = STATE_CLOSING;
          end else if (port_free) begin
            port_clear = 1'b1;
            state_next = STATE_IDLE;
          end
        end else begin
          if (port_free && !fifo_empty) begin
            beat_load = 1'b1;
            fifo_pop = 1'b1;
            fifo_push = rdata_valid;
          end else if (port_free && rdata_valid) begin
            beat_load = 1'b1;
          end else if (port_free) begin
            port_clear = 1'b1;
          end else begin
            fifo_push = rdata_valid;
          end
          if (handshake && out_last_q) begin
            state_next = STATE_IDLE;
          end
        end
      end
      STATE_STOPPING: begin
        if (port_free && open_after) begin
          close_load = 1'b1;
          state_next = STATE_CLOSING;
        end else if (port_free) begin
          port_clear = 1'b1;
          state_next = STATE_IDLE;
        end
      end
      default: begin
        if (handshake) begin
          port_clear = 1'b1;
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // Hold a start that comes while a packet cut by a stop still waits for
  // the host. The data path can restart before the closing beat is taken,
  // and the start pulse lasts one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held_q <= 1'b0;
    end else if (stop || begin_packet) begin
      start_held_q <= 1'b0;
    end else if (start) begin
      start_held_q <= 1'b1;
    end
  end

  // Packet state. Only a packet that ends while streaming reports done to
  // the sequencer, so that the last beat of a cut packet is never taken for
  // the end of the packet started after the restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      half_q <= 1'b0;
      sds_q <= '0;
      sent_q <= 1'b0;
      done_q <= 1'b0;
      packet_q <= 1'b0;
    end else begin
      state_q <= state_next;
      done_q <= handshake & out_last_q & (state_q == STATE_STREAM);
      packet_q <= handshake & out_last_q;
      if (begin_packet) begin
        half_q <= half;
        sds_q <= sds;
        sent_q <= 1'b0;
      end else if (handshake) begin
        sent_q <= 1'b1;
      end
    end
  end

  // Issue reads in row order while credits remain
  assign rd_valid = issuing_q & (credit_q != CREDITS);
  assign rd_half = half_q;
  assign rd_row = issue_row_q;
  assign rd_word = issue_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      issue_row_q <= '0;
      issue_word_q <= '0;
    end else if (begin_packet) begin
      issuing_q <= 1'b1;
      issue_row_q <= '0;
      issue_word_q <= '0;
    end else if (state_q != STATE_STREAM || stop) begin
      issuing_q <= 1'b0;
    end else if (read_taken) begin
      if (issue_word_q == LAST_WORD) begin
        issue_word_q <= '0;
        issue_row_q <= issue_row_q + 1'b1;
        issuing_q <= (issue_row_q != LAST_ROW);
      end else begin
        issue_word_q <= issue_word_q + 1'b1;
      end
    end
  end

  // Count credits and reads in flight
  logic beat_release;

  assign beat_release = handshake & (state_q == STATE_STREAM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= '0;
      inflight_q <= '0;
    end else begin
      inflight_q <= inflight_q + 3'(read_taken) - 3'(rdata_valid);
      if (begin_packet) begin
        credit_q <= '0;
      end else begin
        credit_q <= credit_q + 3'(read_taken) - 3'(beat_release);
      end
    end
  end

  // Hold back-pressured words
  dsb_streamer_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (64)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (fifo_flush),
    .push      (fifo_push),
    .push_data (rdata),
    .pop       (fifo_pop),
    .head_data (fifo_head),
    .empty     (fifo_empty)
  );

  // Column failure flags of the next beat
  logic [63:0][7:0] column_bytes;
  logic [7:0]       load_user;
  logic             load_last;

  assign column_bytes = {32'd0, column_fail};
  assign load_user = column_bytes[load_word_q];
  assign load_last = (load_row_q == LAST_ROW) & (load_word_q == LAST_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_row_q <= '0;
      load_word_q <= '0;
    end else if (begin_packet) begin
      load_row_q <= '0;
      load_word_q <= '0;
    end else if (beat_load && load_word_q == LAST_WORD) begin
      load_row_q <= load_row_q + 1'b1;
      load_word_q <= '0;
    end else if (beat_load) begin
      load_word_q <= load_word_q + 1'b1;
    end
  end

  // Output port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_user_q <= '0;
      out_last_q <= 1'b0;
    end else if (beat_load) begin
      out_valid_q <= 1'b1;
      out_data_q <= beat_data;
      out_user_q <= load_user;
      out_last_q <= load_last;
    end else if (close_load) begin
      out_valid_q <= 1'b1;
      out_data_q <= '0;
      out_user_q <= 8'hFF;
      out_last_q <= 1'b1;
    end else if (port_clear) begin
      out_valid_q <= 1'b0;
    end
  end

  assign axis_tdata = out_data_q;
  assign axis_tvalid = out_valid_q;
  assign axis_tlast = out_last_q;
  assign axis_tuser = out_user_q;
  assign axis_tid = sds_q;
  assign done = done_q;
  assign ev_packet = packet_q;
  assign idle = (state_q == STATE_IDLE) & (inflight_q == 3'd0);

  // AXI4-Stream rules
  valid_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    axis_tvalid && !axis_tready |=> axis_tvalid
  );

  payload_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    axis_tvalid && !axis_tready |=> $stable({axis_tdata, axis_tlast, axis_tuser, axis_tid})
  );

  // Credit rules
  credit_bound: assert property (
    @(posedge clk) disable iff (!rst_n)
    credit_q <= CREDITS
  );

  return_expected: assert property (
    @(posedge clk) disable iff (!rst_n)
    rdata_valid |-> inflight_q != 3'd0
  );

endmodule
