// Track lane ingest
module dsb_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic [127:0] lane_data,
  input  logic [15:0]  lane_valid,
  input  logic [15:0]  lane_start,

  output logic         hdr_valid,
  output logic         hdr_good,
  output logic [7:0]   hdr_sds,
  output logic [5:0]   hdr_row,
  input  logic         hdr_accept,
  input  logic         hdr_half,
  output logic         rel_valid,
  output logic         rel_half,
  output logic [5:0]   rel_row,
  input  logic [1:0]   half_open,
  output logic         lane_active,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_half,
  output logic [5:0]   wr_row,
  output logic [5:0]   wr_word,
  output logic [63:0]  wr_data,

  output logic [1:0][4:0] land_count,

  output logic         written_valid,
  output logic         written_half,
  output logic [5:0]   written_row,

  output logic         ev_header_error
);

  logic [15:0]       byte_seen;
  logic [15:0]       lane_hdr_request;
  logic [15:0]       lane_hdr_grant;
  logic [15:0]       lane_hdr_good;
  logic [15:0]       lane_hdr_stale;
  logic [15:0][7:0]  lane_hdr_sds;
  logic [15:0][5:0]  lane_hdr_row;
  logic [15:0]       lane_hdr_release;
  logic [15:0]       lane_hdr_release_half;
  logic [15:0]       lane_pair_cut;
  logic [15:0]       lane_land_valid;
  logic [15:0]       lane_land_half;
  logic [15:0]       lane_word_valid;
  logic [15:0]       lane_word_grant;
  logic [15:0]       lane_word_half;
  logic [15:0][5:0]  lane_word_row;
  logic [15:0][5:0]  lane_word_index;
  logic [15:0][63:0] lane_word_data;

  logic [15:0] header_request;
  logic        release_pending_q;
  logic        header_grant_valid;
  logic [3:0]  header_grant_index;
  logic       offer_valid_q;
  logic       offer_good_q;
  logic       offer_stale_q;
  logic [7:0] offer_sds_q;
  logic [5:0] offer_row_q;
  logic       offer_release_q;
  logic       offer_release_half_q;

  logic        write_grant_valid;
  logic [3:0]  write_grant_index;
  logic        port_free;
  logic        port_load;
  logic        port_valid_q;
  logic        port_half_q;
  logic [5:0]  port_row_q;
  logic [5:0]  port_word_q;
  logic [63:0] port_data_q;
  logic        port_taken;

  logic [1:0][4:0] land_count_next;
  logic [1:0][4:0] land_count_q;
  logic       written_valid_q;
  logic       written_half_q;
  logic [5:0] written_row_q;

  // Lane receivers
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    dsb_lane_rx u_lane_rx (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear),
      .lane_data   (lane_data[8*lane +: 8]),
      .lane_valid  (lane_valid[lane]),
      .lane_start  (lane_start[lane]),
      .byte_seen   (byte_seen[lane]),
      .half_open   (half_open),
      .hdr_request (lane_hdr_request[lane]),
      .hdr_grant   (lane_hdr_grant[lane]),
      .hdr_good    (lane_hdr_good[lane]),
      .hdr_stale   (lane_hdr_stale[lane]),
      .hdr_sds     (lane_hdr_sds[lane]),
      .hdr_row     (lane_hdr_row[lane]),
      .hdr_release      (lane_hdr_release[lane]),
      .hdr_release_half (lane_hdr_release_half[lane]),
      .pair_cut         (lane_pair_cut[lane]),
      .hdr_accept  (hdr_accept),
      .hdr_half    (hdr_half),
      .land_valid  (lane_land_valid[lane]),
      .land_half   (lane_land_half[lane]),
      .word_valid  (lane_word_valid[lane]),
      .word_grant  (lane_word_grant[lane]),
      .word_half   (lane_word_half[lane]),
      .word_row    (lane_word_row[lane]),
      .word_index  (lane_word_index[lane]),
      .word_data   (lane_word_data[lane])
    );
  end

  assign lane_active = |byte_seen;

  // Serve releases ahead of headers, so that a header finished with or
  // after an abandoning lane_start finds its row free. The flag is
  // registered to keep the OR of 16 lanes out of the arbiter path, and is
  // raised a cycle early by any start in a pair, since a start that turns
  // out not to abandon one costs only a cycle of header lookup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending_q <= 1'b0;
    end else begin
      release_pending_q <= |{lane_pair_cut, lane_hdr_release};
    end
  end

  assign header_request = lane_hdr_request & (lane_hdr_release | {16{!release_pending_q}});

  // Header arbiter
  dsb_ingest_arbiter u_header_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (header_request),
    .advance     (1'b1),
    .grant_valid (header_grant_valid),
    .grant_index (header_grant_index)
  );

  always_comb begin
    lane_hdr_grant = 16'h0000;
    lane_hdr_grant[header_grant_index] = header_grant_valid;
  end

  // Register the granted header for the lookup. The granted lane waits
  // exactly one cycle, so the answer needs no lane number.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      offer_good_q <= 1'b0;
      offer_stale_q <= 1'b0;
      offer_sds_q <= 8'h00;
      offer_row_q <= 6'd0;
      offer_release_q <= 1'b0;
      offer_release_half_q <= 1'b0;
    end else begin
      offer_valid_q <= header_grant_valid;
      offer_good_q <= lane_hdr_good[header_grant_index];
      offer_stale_q <= lane_hdr_stale[header_grant_index];
      offer_sds_q <= lane_hdr_sds[header_grant_index];
      offer_row_q <= lane_hdr_row[header_grant_index];
      offer_release_q <= lane_hdr_release[header_grant_index];
      offer_release_half_q <= lane_hdr_release_half[header_grant_index];
    end
  end

  // Withhold a pair that began before clear fell
  assign hdr_valid = offer_valid_q && !offer_release_q && (!offer_stale_q || clear);
  assign hdr_good = offer_good_q;
  assign hdr_sds = offer_sds_q;
  assign hdr_row = offer_row_q;
  assign ev_header_error = hdr_valid && !offer_good_q;

  // Claims of abandoned pairs
  assign rel_valid = offer_valid_q && offer_release_q && !clear;
  assign rel_half = offer_release_half_q;
  assign rel_row = offer_row_q;

  // Write port arbiter
  assign port_free = !port_valid_q || wr_ready;
  assign port_load = port_free && write_grant_valid && !clear;

  dsb_ingest_arbiter u_write_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lane_word_valid),
    .advance     (port_load),
    .grant_valid (write_grant_valid),
    .grant_index (write_grant_index)
  );

  always_comb begin
    lane_word_grant = 16'h0000;
    lane_word_grant[write_grant_index] = port_load;
  end

  // Write port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_half_q <= 1'b0;
      port_row_q <= 6'd0;
      port_word_q <= 6'd0;
      port_data_q <= 64'h0;
    end else if (clear) begin
      port_valid_q <= 1'b0;
    end else if (port_free) begin
      port_valid_q <= write_grant_valid;
      port_half_q <= lane_word_half[write_grant_index];
      port_row_q <= lane_word_row[write_grant_index];
      port_word_q <= lane_word_index[write_grant_index];
      port_data_q <= lane_word_data[write_grant_index];
    end
  end

  assign wr_valid = port_valid_q;
  assign wr_half = port_half_q;
  assign wr_row = port_row_q;
  assign wr_word = port_word_q;
  assign wr_data = port_data_q;
  assign port_taken = port_valid_q && wr_ready;

  // Count the rows that land in each half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      land_count_next[half] = 5'd0;
      for (int lane = 0; lane < 16; lane++) begin
        land_count_next[half] = land_count_next[half] + 5'(lane_land_valid[lane] && (lane_land_half[lane] == 1'(half)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_count_q <= '0;
    end else if (clear) begin
      land_count_q <= '0;
    end else begin
      land_count_q <= land_count_next;
    end
  end

  assign land_count = land_count_q;

  // Report each row once its last word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid_q <= 1'b0;
      written_half_q <= 1'b0;
      written_row_q <= 6'd0;
    end else begin
      written_valid_q <= port_taken && (port_word_q == 6'd59) && !clear;
      written_half_q <= port_half_q;
      written_row_q <= port_row_q;
    end
  end

  assign written_valid = written_valid_q;
  assign written_half = written_half_q;
  assign written_row = written_row_q;

endmodule
