// Buffer half sequencer
module dsb_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_idle_limit,
  input  logic        dp_stop,
  input  logic        lane_active,

  input  logic        hdr_valid,
  input  logic        hdr_good,
  input  logic [7:0]  hdr_sds,
  input  logic [5:0]  hdr_row,
  output logic        hdr_accept,
  output logic        hdr_half,
  output logic [1:0]  half_open,

  input  logic        rel_valid,
  input  logic        rel_half,
  input  logic [5:0]  rel_row,

  input  logic [1:0][4:0] land_count,

  input  logic        written_valid,
  input  logic        written_half,
  input  logic [5:0]  written_row,

  output logic        c1q_valid,
  output logic        c1q_half,
  output logic [5:0]  c1q_row,
  input  logic [1:0]  c1_busy,
  input  logic        c1_res_valid,
  input  logic        c1_res_half,
  input  logic [5:0]  c1_res_row,
  input  logic        c1_res_ok,

  output logic        c2_start,
  output logic        c2_half,
  output logic [63:0] c2_erasures,
  input  logic        c2_done,

  output logic        st_start,
  output logic        st_half,
  output logic [7:0]  st_sds,
  input  logic        st_done,

  output logic [5:0]  half_state,

  output logic        ev_duplicate,
  output logic        ev_dropped,
  output logic        ev_missing_valid,
  output logic [6:0]  ev_missing_count
);

  localparam logic [2:0] HALF_FREE      = 3'd0;
  localparam logic [2:0] HALF_FILLING   = 3'd1;
  localparam logic [2:0] HALF_FINISHING = 3'd2;
  localparam logic [2:0] HALF_C2        = 3'd3;
  localparam logic [2:0] HALF_STREAMING = 3'd4;

  logic [1:0][2:0]  state_q;
  logic [1:0][7:0]  sds_q;
  logic [1:0][63:0] claimed_q;
  logic [1:0][63:0] erasure_q;
  logic [1:0][6:0]  missing_q;
  logic [1:0][4:0]  pending_q;
  logic [1:0][1:0]  settle_q;
  logic             next_half_q;
  logic             drain_half_q;

  logic       last_dropped_valid_q;
  logic [7:0] last_dropped_q;
  logic       last_closed_valid_q;
  logic [7:0] last_closed_q;

  logic        timer_running_q;
  logic        timer_half_q;
  logic [6:0]  timer_count_q;
  logic [19:0] idle_count_q;

  logic       c1q_valid_q;
  logic       c1q_half_q;
  logic [5:0] c1q_row_q;
  logic       c2_start_q;
  logic       st_start_q;
  logic       ev_duplicate_q;
  logic       ev_dropped_q;
  logic       ev_missing_valid_q;
  logic [6:0] ev_missing_count_q;

  logic [1:0] filling;
  logic [1:0] occupied;
  logic       older_half;
  logic       idle_expired;
  logic       timer_expired;
  logic [1:0] close_request;
  logic [1:0] close_now;
  logic       any_close;
  logic       closing_half;

  logic       good_header;
  logic [1:0] match;
  logic       match_half;
  logic       row_claimed;
  logic       dropped_match;
  logic       closed_match;
  logic       next_free;
  logic       accept;
  logic       accept_half;
  logic       open_half;
  logic       duplicate;
  logic       drop;
  logic       drop_new;

  logic [1:0] land_ok;
  logic [1:0] written;
  logic       push_ok;
  logic c2_go;
  logic stream_go;
  logic stream_end;

  // Half status
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      filling[half] = (state_q[half] == HALF_FILLING);
      occupied[half] = (state_q[half] != HALF_FREE);
    end
  end

  // Halves open in turn, so with both in use the older is the next to open
  assign older_half = (occupied[0] && occupied[1]) ? next_half_q : occupied[1];

  // Close rules
  assign idle_expired = (cfg_idle_limit != 16'h0000) && (idle_count_q >= {cfg_idle_limit, 4'h0});
  assign timer_expired = timer_running_q && (timer_count_q == 7'd127);

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      close_request[half] = filling[half] && !dp_stop && ((missing_q[half] == 7'(land_count[half])) || idle_expired || (timer_expired && (timer_half_q == 1'(half))));
    end
  end

  // Close one half a cycle, the older first
  always_comb begin
    close_now = close_request;
    if (close_request[older_half]) begin
      close_now[~older_half] = 1'b0;
    end
  end

  assign any_close = |close_now;
  assign closing_half = close_now[1];

  // Header lookup
  assign good_header = hdr_valid && hdr_good;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      match[half] = filling[half] && !close_now[half] && (sds_q[half] == hdr_sds);
    end
  end

  assign match_half = match[1];
  assign row_claimed = claimed_q[match_half][hdr_row];
  assign dropped_match = last_dropped_valid_q && (last_dropped_q == hdr_sds);
  assign closed_match = any_close ? (sds_q[closing_half] == hdr_sds) : (last_closed_valid_q && (last_closed_q == hdr_sds));
  assign next_free = (state_q[next_half_q] == HALF_FREE);

  // Header rules in order
  always_comb begin
    accept = 1'b0;
    accept_half = next_half_q;
    open_half = 1'b0;
    duplicate = 1'b0;
    drop = 1'b0;
    drop_new = 1'b0;
    if (good_header) begin
      if (!cfg_enable || dp_stop) begin
        drop = 1'b1;
      end else if (|match) begin
        accept_half = match_half;
        duplicate = row_claimed;
        accept = !row_claimed;
      end else if (dropped_match || closed_match) begin
        drop = 1'b1;
      end else if (next_free) begin
        accept = 1'b1;
        open_half = 1'b1;
      end else begin
        drop = 1'b1;
        drop_new = 1'b1;
      end
    end
  end

  assign hdr_accept = accept;
  assign hdr_half = accept_half;
  assign half_open = filling;

  // Rows landing in the cycle of the close count as landed, so the 64th
  // row closes its half in the cycle in which it lands
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      land_ok[half] = filling[half] && !dp_stop && (land_count[half] != 5'd0);
      written[half] = written_valid && (written_half == 1'(half));
    end
  end

  assign push_ok = written_valid && !dp_stop && ((state_q[written_half] == HALF_FILLING) || (state_q[written_half] == HALF_FINISHING));

  // Drain steps. A half in C2 or streaming is always the older one, so
  // starting only the older half keeps C2 and the streamer on one half.
  // C2 also waits for the last words of landed rows still queued at the
  // write port.
  assign c2_go = !dp_stop && (state_q[older_half] == HALF_FINISHING) && (settle_q[older_half] == 2'd3) && (pending_q[older_half] == 5'd0) && !c1_busy[older_half];
  assign stream_go = !dp_stop && c2_done && (state_q[drain_half_q] == HALF_C2);
  assign stream_end = !dp_stop && st_done && (state_q[drain_half_q] == HALF_STREAMING);

  // Half states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= {HALF_FREE, HALF_FREE};
    end else if (dp_stop) begin
      state_q <= {HALF_FREE, HALF_FREE};
    end else begin
      for (int half = 0; half < 2; half++) begin
        case (state_q[half])
          HALF_FREE: begin
            if (open_half && (accept_half == 1'(half))) begin
              state_q[half] <= HALF_FILLING;
            end
          end
          HALF_FILLING: begin
            if (close_now[half]) begin
              state_q[half] <= HALF_FINISHING;
            end
          end
          HALF_FINISHING: begin
            if (c2_go && (older_half == 1'(half))) begin
              state_q[half] <= HALF_C2;
            end
          end
          HALF_C2: begin
            if (stream_go && (drain_half_q == 1'(half))) begin
              state_q[half] <= HALF_STREAMING;
            end
          end
          HALF_STREAMING: begin
            if (stream_end && (drain_half_q == 1'(half))) begin
              state_q[half] <= HALF_FREE;
            end
          end
          default: begin
            state_q[half] <= HALF_FREE;
          end
        endcase
      end
    end
  end

  // Open order and drain half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_half_q <= 1'b0;
      drain_half_q <= 1'b0;
    end else begin
      if (open_half) begin
        next_half_q <= ~accept_half;
      end
      if (c2_go) begin
        drain_half_q <= older_half;
      end
    end
  end

  // Sub-dataset numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sds_q <= '0;
    end else if (open_half) begin
      sds_q[accept_half] <= hdr_sds;
    end
  end

  // Claimed rows. A release never meets an accept of its own row, since
  // that header finds the row claimed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed_q <= '0;
    end else begin
      if (rel_valid && filling[rel_half]) begin
        claimed_q[rel_half][rel_row] <= 1'b0;
      end
      if (open_half) begin
        claimed_q[accept_half] <= 64'h1 << hdr_row;
      end else if (accept) begin
        claimed_q[accept_half][hdr_row] <= 1'b1;
      end
    end
  end

  // Erasure flags, cleared as C1 passes each row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasure_q <= '0;
    end else begin
      if (c1_res_valid && c1_res_ok && ((state_q[c1_res_half] == HALF_FILLING) || (state_q[c1_res_half] == HALF_FINISHING))) begin
        erasure_q[c1_res_half][c1_res_row] <= 1'b0;
      end
      if (open_half) begin
        erasure_q[accept_half] <= {64{1'b1}};
      end
    end
  end

  // Rows not landed yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_q <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (open_half && (accept_half == 1'(half))) begin
          missing_q[half] <= 7'd64;
        end else if (land_ok[half]) begin
          missing_q[half] <= missing_q[half] - 7'(land_count[half]);
        end
      end
    end
  end

  // Landed rows whose last word is not written yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (dp_stop) begin
      pending_q <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        pending_q[half] <= pending_q[half] + (land_ok[half] ? land_count[half] : 5'd0) - 5'(written[half]);
      end
    end
  end

  // Wait after the close, and after each late write, until a queue push in
  // flight shows in c1_busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (close_now[half] || written[half] || (c1q_valid_q && (c1q_half_q == 1'(half)))) begin
          settle_q[half] <= 2'd0;
        end else if ((state_q[half] == HALF_FINISHING) && (settle_q[half] != 2'd3)) begin
          settle_q[half] <= settle_q[half] + 2'd1;
        end
      end
    end
  end

  // Last dropped and last closed numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_dropped_valid_q <= 1'b0;
      last_dropped_q <= 8'h00;
      last_closed_valid_q <= 1'b0;
      last_closed_q <= 8'h00;
    end else begin
      if (drop_new) begin
        last_dropped_valid_q <= 1'b1;
        last_dropped_q <= hdr_sds;
      end
      if (any_close) begin
        last_closed_valid_q <= 1'b1;
        last_closed_q <= sds_q[closing_half];
      end
    end
  end

  // Close timer, started when the other half opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_running_q <= 1'b0;
      timer_half_q <= 1'b0;
      timer_count_q <= 7'd0;
    end else if (dp_stop) begin
      timer_running_q <= 1'b0;
    end else if (open_half && filling[~accept_half] && !close_now[~accept_half]) begin
      timer_running_q <= 1'b1;
      timer_half_q <= ~accept_half;
      timer_count_q <= 7'd0;
    end else if (timer_running_q && (!filling[timer_half_q] || close_now[timer_half_q])) begin
      timer_running_q <= 1'b0;
    end else if (timer_running_q) begin
      timer_count_q <= timer_count_q + 7'd1;
    end
  end

  // Idle timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q <= 20'd0;
    end else if (lane_active) begin
      idle_count_q <= 20'd0;
    end else if (idle_count_q != 20'hFFFFF) begin
      idle_count_q <= idle_count_q + 20'd1;
    end
  end

  // Queue pushes, start pulses and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1q_valid_q <= 1'b0;
      c1q_half_q <= 1'b0;
      c1q_row_q <= 6'd0;
      c2_start_q <= 1'b0;
      st_start_q <= 1'b0;
      ev_duplicate_q <= 1'b0;
      ev_dropped_q <= 1'b0;
      ev_missing_valid_q <= 1'b0;
      ev_missing_count_q <= 7'd0;
    end else begin
      c1q_valid_q <= push_ok;
      c1q_half_q <= written_half;
      c1q_row_q <= written_row;
      c2_start_q <= c2_go;
      st_start_q <= stream_go;
      ev_duplicate_q <= duplicate;
      ev_dropped_q <= drop;
      ev_missing_valid_q <= any_close;
      ev_missing_count_q <= missing_q[closing_half] - 7'(land_count[closing_half]);
    end
  end

  assign c1q_valid = c1q_valid_q;
  assign c1q_half = c1q_half_q;
  assign c1q_row = c1q_row_q;
  assign c2_start = c2_start_q;
  assign c2_half = drain_half_q;
  assign c2_erasures = erasure_q[drain_half_q];
  assign st_start = st_start_q;
  assign st_half = drain_half_q;
  assign st_sds = sds_q[drain_half_q];
  assign half_state = state_q;
  assign ev_duplicate = ev_duplicate_q;
  assign ev_dropped = ev_dropped_q;
  assign ev_missing_valid = ev_missing_valid_q;
  assign ev_missing_count = ev_missing_count_q;

  // Check the drain rules
  assert property (@(posedge clk) disable iff (!rst_n) !(((state_q[0] == HALF_C2) || (state_q[0] == HALF_STREAMING)) && ((state_q[1] == HALF_C2) || (state_q[1] == HALF_STREAMING))))
    else $error("both halves draining");

  assert property (@(posedge clk) disable iff (!rst_n) !land_ok[0] || (7'(land_count[0]) <= missing_q[0]))
    else $error("landing on a full half");

  assert property (@(posedge clk) disable iff (!rst_n) !land_ok[1] || (7'(land_count[1]) <= missing_q[1]))
    else $error("landing on a full half");

  assert property (@(posedge clk) disable iff (!rst_n) !written_valid || dp_stop || (pending_q[written_half] != 5'd0))
    else $error("row written that did not land");

endmodule
