// Yardarm-DSB top level
module yardarm_dsb #(
  parameter int C2_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] lane_data,
  input  logic [15:0]  lane_valid,
  input  logic [15:0]  lane_start,

  output logic [63:0]  axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast,
  output logic [7:0]   axis_tuser,
  output logic [7:0]   axis_tid,
  input  logic         axis_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Test controls
  logic        test_mode;
  logic        clock_gate_test;
  logic        mbist_request;
  logic        mbist_done;
  logic [15:0] mbist_pass;
  logic        bist_active;

  // Resets after release synchronizers
  logic core_rst_n;
  logic ring_core_rst_n;

  // TAP access to the register node
  logic        tap_ring_request;
  logic        tap_ring_write;
  logic [5:0]  tap_ring_address;
  logic [15:0] tap_ring_wdata;
  logic        tap_ring_ack;
  logic        tap_ring_error;
  logic [15:0] tap_ring_rdata;

  // Configuration in the core clock domain
  logic        cfg_enable;
  logic [15:0] cfg_idle_limit;

  // Data path stop for BIST entry
  logic dp_stop;
  logic dp_quiet;
  logic streamer_idle;
  logic buffer_idle;

  // Header lookup
  logic       hdr_valid;
  logic       hdr_good;
  logic [7:0] hdr_sds;
  logic [5:0] hdr_row;
  logic       hdr_accept;
  logic       hdr_half;
  logic       rel_valid;
  logic       rel_half;
  logic [5:0] rel_row;
  logic [1:0] half_open;
  logic       lane_active;

  // Row landing
  logic [1:0][4:0] land_count;
  logic       written_valid;
  logic       written_half;
  logic [5:0] written_row;

  // C1 queue and results
  logic       c1q_valid;
  logic       c1q_half;
  logic [5:0] c1q_row;
  logic [1:0] c1_busy;
  logic       c1_res_valid;
  logic       c1_res_half;
  logic [5:0] c1_res_row;
  logic       c1_res_ok;

  // C2 control
  logic         c2_start;
  logic         c2_half;
  logic [63:0]  c2_erasures;
  logic         c2_done;
  logic [479:0] c2_column_fail;

  // Stream control
  logic       st_start;
  logic       st_half;
  logic [7:0] st_sds;
  logic       st_done;

  // Half states for status
  logic [5:0] half_state;

  // Buffer write requests
  logic        ing_wr_valid;
  logic        ing_wr_ready;
  logic        ing_wr_half;
  logic [5:0]  ing_wr_row;
  logic [5:0]  ing_wr_word;
  logic [63:0] ing_wr_data;

  logic        c1_wr_valid;
  logic        c1_wr_ready;
  logic        c1_wr_half;
  logic [5:0]  c1_wr_row;
  logic [5:0]  c1_wr_word;
  logic [63:0] c1_wr_data;
  logic [7:0]  c1_wr_mask;

  logic        c2_wr_valid;
  logic        c2_wr_ready;
  logic        c2_wr_half;
  logic [5:0]  c2_wr_row;
  logic [5:0]  c2_wr_word;
  logic [63:0] c2_wr_data;
  logic [7:0]  c2_wr_mask;

  // Buffer read requests and returns
  logic        c1_rd_valid;
  logic        c1_rd_ready;
  logic        c1_rd_half;
  logic [5:0]  c1_rd_row;
  logic [5:0]  c1_rd_word;
  logic        c1_rdata_valid;
  logic [63:0] c1_rdata;

  logic        c2_rd_valid;
  logic        c2_rd_ready;
  logic        c2_rd_half;
  logic [5:0]  c2_rd_row;
  logic [5:0]  c2_rd_word;
  logic        c2_rdata_valid;
  logic [63:0] c2_rdata;

  logic        st_rd_valid;
  logic        st_rd_ready;
  logic        st_rd_half;
  logic [5:0]  st_rd_row;
  logic [5:0]  st_rd_word;
  logic        st_rdata_valid;
  logic [63:0] st_rdata;

  // Macro BIST ports and read captures
  logic [15:0]       bist_men;
  logic [15:0]       bist_wen;
  logic [15:0]       bist_ren;
  logic [15:0][8:0]  bist_addr;
  logic [15:0][63:0] bist_din;
  logic [15:0][63:0] bist_bm;
  logic [15:0][63:0] capture_data;

  // Counter events
  logic       ev_header_error;
  logic       ev_duplicate;
  logic       ev_dropped;
  logic       ev_missing_valid;
  logic [6:0] ev_missing_count;
  logic [3:0] ev_c1_corrected;
  logic       ev_c1_failed;
  logic [6:0] ev_c2_corrected;
  logic [3:0] ev_c2_failed;
  logic       ev_packet;
  logic [8:0][15:0] counter_values;

  assign clock_gate_test = scan_en | test_mode;
  assign dp_quiet = streamer_idle & buffer_idle;

  // Scan chains are stitched after placement
  assign scan_out = 16'h0000;

  dsb_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  dsb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_core_rst_n)
  );

  dsb_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_core_rst_n),
    .test_mode        (test_mode),
    .mbist_request    (mbist_request),
    .mbist_done       (mbist_done),
    .mbist_pass       (mbist_pass),
    .bist_active      (bist_active),
    .ring_request     (tap_ring_request),
    .ring_write       (tap_ring_write),
    .ring_address     (tap_ring_address),
    .ring_wdata       (tap_ring_wdata),
    .ring_ack         (tap_ring_ack),
    .ring_error       (tap_ring_error),
    .ring_rdata       (tap_ring_rdata)
  );

  dsb_ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .tap_request      (tap_ring_request),
    .tap_write        (tap_ring_write),
    .tap_address      (tap_ring_address),
    .tap_wdata        (tap_ring_wdata),
    .tap_ack          (tap_ring_ack),
    .tap_error        (tap_ring_error),
    .tap_rdata        (tap_ring_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .counter_values   (counter_values),
    .half_state       (half_state),
    .cfg_enable       (cfg_enable),
    .cfg_idle_limit   (cfg_idle_limit)
  );

  dsb_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (dp_stop),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_start      (lane_start),
    .hdr_valid       (hdr_valid),
    .hdr_good        (hdr_good),
    .hdr_sds         (hdr_sds),
    .hdr_row         (hdr_row),
    .hdr_accept      (hdr_accept),
    .hdr_half        (hdr_half),
    .rel_valid       (rel_valid),
    .rel_half        (rel_half),
    .rel_row         (rel_row),
    .half_open       (half_open),
    .lane_active     (lane_active),
    .wr_valid        (ing_wr_valid),
    .wr_ready        (ing_wr_ready),
    .wr_half         (ing_wr_half),
    .wr_row          (ing_wr_row),
    .wr_word         (ing_wr_word),
    .wr_data         (ing_wr_data),
    .land_count      (land_count),
    .written_valid   (written_valid),
    .written_half    (written_half),
    .written_row     (written_row),
    .ev_header_error (ev_header_error)
  );

  dsb_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_idle_limit   (cfg_idle_limit),
    .dp_stop          (dp_stop),
    .lane_active      (lane_active),
    .hdr_valid        (hdr_valid),
    .hdr_good         (hdr_good),
    .hdr_sds          (hdr_sds),
    .hdr_row          (hdr_row),
    .hdr_accept       (hdr_accept),
    .hdr_half         (hdr_half),
    .rel_valid        (rel_valid),
    .rel_half         (rel_half),
    .rel_row          (rel_row),
    .half_open        (half_open),
    .land_count       (land_count),
    .written_valid    (written_valid),
    .written_half     (written_half),
    .written_row      (written_row),
    .c1q_valid        (c1q_valid),
    .c1q_half         (c1q_half),
    .c1q_row          (c1q_row),
    .c1_busy          (c1_busy),
    .c1_res_valid     (c1_res_valid),
    .c1_res_half      (c1_res_half),
    .c1_res_row       (c1_res_row),
    .c1_res_ok        (c1_res_ok),
    .c2_start         (c2_start),
    .c2_half          (c2_half),
    .c2_erasures      (c2_erasures),
    .c2_done          (c2_done),
    .st_start         (st_start),
    .st_half          (st_half),
    .st_sds           (st_sds),
    .st_done          (st_done),
    .half_state       (half_state),
    .ev_duplicate     (ev_duplicate),
    .ev_dropped       (ev_dropped),
    .ev_missing_valid (ev_missing_valid),
    .ev_missing_count (ev_missing_count)
  );

  dsb_c1_decoder u_c1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear            (dp_stop),
    .test_enable      (clock_gate_test),
    .q_valid          (c1q_valid),
    .q_half           (c1q_half),
    .q_row            (c1q_row),
    .busy             (c1_busy),
    .rd_valid         (c1_rd_valid),
    .rd_ready         (c1_rd_ready),
    .rd_half          (c1_rd_half),
    .rd_row           (c1_rd_row),
    .rd_word          (c1_rd_word),
    .rdata_valid      (c1_rdata_valid),
    .rdata            (c1_rdata),
    .wr_valid         (c1_wr_valid),
    .wr_ready         (c1_wr_ready),
    .wr_half          (c1_wr_half),
    .wr_row           (c1_wr_row),
    .wr_word          (c1_wr_word),
    .wr_data          (c1_wr_data),
    .wr_mask          (c1_wr_mask),
    .res_valid        (c1_res_valid),
    .res_half         (c1_res_half),
    .res_row          (c1_res_row),
    .res_ok           (c1_res_ok),
    .ev_corrected     (ev_c1_corrected),
    .ev_failed        (ev_c1_failed)
  );

  dsb_c2_decoder #(
    .C2_LANES (C2_LANES)
  ) u_c2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear            (dp_stop),
    .test_enable      (clock_gate_test),
    .start            (c2_start),
    .half             (c2_half),
    .erasures         (c2_erasures),
    .done             (c2_done),
    .column_fail      (c2_column_fail),
    .rd_valid         (c2_rd_valid),
    .rd_ready         (c2_rd_ready),
    .rd_half          (c2_rd_half),
    .rd_row           (c2_rd_row),
    .rd_word          (c2_rd_word),
    .rdata_valid      (c2_rdata_valid),
    .rdata            (c2_rdata),
    .wr_valid         (c2_wr_valid),
    .wr_ready         (c2_wr_ready),
    .wr_half          (c2_wr_half),
    .wr_row           (c2_wr_row),
    .wr_word          (c2_wr_word),
    .wr_data          (c2_wr_data),
    .wr_mask          (c2_wr_mask),
    .ev_corrected     (ev_c2_corrected),
    .ev_failed        (ev_c2_failed)
  );

  dsb_streamer u_streamer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stop             (dp_stop),
    .start            (st_start),
    .half             (st_half),
    .sds              (st_sds),
    .done             (st_done),
    .idle             (streamer_idle),
    .column_fail      (c2_column_fail),
    .rd_valid         (st_rd_valid),
    .rd_ready         (st_rd_ready),
    .rd_half          (st_rd_half),
    .rd_row           (st_rd_row),
    .rd_word          (st_rd_word),
    .rdata_valid      (st_rdata_valid),
    .rdata            (st_rdata),
    .axis_tdata       (axis_tdata),
    .axis_tvalid      (axis_tvalid),
    .axis_tlast       (axis_tlast),
    .axis_tuser       (axis_tuser),
    .axis_tid         (axis_tid),
    .axis_tready      (axis_tready),
    .ev_packet        (ev_packet)
  );

  dsb_buffer u_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (clock_gate_test),
    .scan_en          (scan_en),
    .stop             (dp_stop),
    .bist_active      (bist_active),
    .idle             (buffer_idle),
    .ing_wr_valid     (ing_wr_valid),
    .ing_wr_ready     (ing_wr_ready),
    .ing_wr_half      (ing_wr_half),
    .ing_wr_row       (ing_wr_row),
    .ing_wr_word      (ing_wr_word),
    .ing_wr_data      (ing_wr_data),
    .c1_wr_valid      (c1_wr_valid),
    .c1_wr_ready      (c1_wr_ready),
    .c1_wr_half       (c1_wr_half),
    .c1_wr_row        (c1_wr_row),
    .c1_wr_word       (c1_wr_word),
    .c1_wr_data       (c1_wr_data),
    .c1_wr_mask       (c1_wr_mask),
    .c2_wr_valid      (c2_wr_valid),
    .c2_wr_ready      (c2_wr_ready),
    .c2_wr_half       (c2_wr_half),
    .c2_wr_row        (c2_wr_row),
    .c2_wr_word       (c2_wr_word),
    .c2_wr_data       (c2_wr_data),
    .c2_wr_mask       (c2_wr_mask),
    .c1_rd_valid      (c1_rd_valid),
    .c1_rd_ready      (c1_rd_ready),
    .c1_rd_half       (c1_rd_half),
    .c1_rd_row        (c1_rd_row),
    .c1_rd_word       (c1_rd_word),
    .c1_rdata_valid   (c1_rdata_valid),
    .c1_rdata         (c1_rdata),
    .c2_rd_valid      (c2_rd_valid),
    .c2_rd_ready      (c2_rd_ready),
    .c2_rd_half       (c2_rd_half),
    .c2_rd_row        (c2_rd_row),
    .c2_rd_word       (c2_rd_word),
    .c2_rdata_valid   (c2_rdata_valid),
    .c2_rdata         (c2_rdata),
    .st_rd_valid      (st_rd_valid),
    .st_rd_ready      (st_rd_ready),
    .st_rd_half       (st_rd_half),
    .st_rd_row        (st_rd_row),
    .st_rd_word       (st_rd_word),
    .st_rdata_valid   (st_rdata_valid),
    .st_rdata         (st_rdata),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_bm          (bist_bm),
    .capture_data     (capture_data)
  );

  dsb_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .request          (mbist_request),
    .dp_stop          (dp_stop),
    .dp_quiet         (dp_quiet),
    .bist_active      (bist_active),
    .done             (mbist_done),
    .pass             (mbist_pass),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_bm          (bist_bm),
    .capture_data     (capture_data)
  );

  dsb_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ev_header_error  (ev_header_error),
    .ev_duplicate     (ev_duplicate),
    .ev_dropped       (ev_dropped),
    .ev_missing_valid (ev_missing_valid),
    .ev_missing_count (ev_missing_count),
    .ev_c1_corrected  (ev_c1_corrected),
    .ev_c1_failed     (ev_c1_failed),
    .ev_c2_corrected  (ev_c2_corrected),
    .ev_c2_failed     (ev_c2_failed),
    .ev_packet        (ev_packet),
    .counter_values   (counter_values)
  );

endmodule
