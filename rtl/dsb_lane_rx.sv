// Track lane receiver
module dsb_lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic [7:0]  lane_data,
  input  logic        lane_valid,
  input  logic        lane_start,
  output logic        byte_seen,

  input  logic [1:0]  half_open,

  output logic        hdr_request,
  input  logic        hdr_grant,
  output logic        hdr_good,
  output logic        hdr_stale,
  output logic [7:0]  hdr_sds,
  output logic [5:0]  hdr_row,
  output logic        hdr_release,
  output logic        hdr_release_half,
  output logic        pair_cut,
  input  logic        hdr_accept,
  input  logic        hdr_half,

  output logic        land_valid,
  output logic        land_half,

  output logic        word_valid,
  input  logic        word_grant,
  output logic        word_half,
  output logic [5:0]  word_row,
  output logic [5:0]  word_index,
  output logic [63:0] word_data
);

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_HEADER,
    LANE_REQUEST,
    LANE_WAIT,
    LANE_ROW
  } lane_state_t;

  lane_state_t     state_q;
  logic [7:0]      byte_q;
  logic            valid_q;
  logic            start_q;
  logic [2:0]      byte_count_q;
  logic [5:0]      word_count_q;
  logic [7:0]      crc_q;
  logic            reserved_ok_q;
  logic            good_q;
  logic            stale_q;
  logic [7:0]      sds_q;
  logic [5:0]      row_field_q;
  logic            row_half_q;
  logic [5:0]      row_number_q;
  logic [6:0][7:0] assemble_q;
  logic            hold_valid_q;
  logic            hold_last_q;
  logic            hold_landed_q;
  logic            land_q;
  logic            land_check_q;
  logic            release_q;
  logic            cut_offer_q;
  logic [5:0]      hold_word_q;
  logic [63:0]     hold_data_q;

  logic start_byte;
  logic header_byte;
  logic header_last;
  logic row_byte;
  logic word_end;
  logic row_end;
  logic row_closed;
  logic word_complete;
  logic row_land;
  logic last_word_ok;
  logic hold_drop;
  logic offer_cut;
  logic cut_accept;
  logic abandon;
  logic [7:0] crc_next;

  // Header CRC step
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int step = 0; step < 8; step++) begin
      value = value[7] ? ({value[6:0], 1'b0} ^ 8'h07) : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // Register the lane inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_q <= 8'h00;
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      byte_q <= lane_data;
      valid_q <= lane_valid;
      start_q <= lane_valid & lane_start;
    end
  end

  assign byte_seen = valid_q;

  // Classify the byte in hand
  assign start_byte = start_q;
  assign header_byte = valid_q && !start_q && (state_q == LANE_HEADER);
  assign header_last = header_byte && (byte_count_q == 3'd3);
  assign row_byte = valid_q && !start_q && ((state_q == LANE_REQUEST) || (state_q == LANE_WAIT) || (state_q == LANE_ROW));
  assign word_end = row_byte && (byte_count_q == 3'd7);
  assign row_end = word_end && (word_count_q == 6'd59);
  assign row_closed = !half_open[row_half_q];
  assign word_complete = word_end && (state_q == LANE_ROW) && !clear && !row_closed;
  assign crc_next = crc8_byte(crc_q, byte_q);

  // Pair state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= LANE_IDLE;
    end else if (start_byte) begin
      state_q <= LANE_HEADER;
    end else begin
      case (state_q)
        LANE_HEADER: begin
          if (header_last) begin
            state_q <= LANE_REQUEST;
          end
        end
        LANE_REQUEST: begin
          if (stale_q && !clear) begin
            state_q <= LANE_IDLE;
          end else if (hdr_grant && !release_q) begin
            state_q <= LANE_WAIT;
          end
        end
        LANE_WAIT: begin
          state_q <= hdr_accept ? LANE_ROW : LANE_IDLE;
        end
        LANE_ROW: begin
          if (clear || row_closed || row_end) begin
            state_q <= LANE_IDLE;
          end
        end
        default: begin
          state_q <= LANE_IDLE;
        end
      endcase
    end
  end

  // Mark pairs that overlap a clear, which may only be dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_q <= 1'b0;
    end else if (start_byte) begin
      stale_q <= clear;
    end else if (clear) begin
      stale_q <= 1'b1;
    end
  end

  // Header check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= 8'h00;
      reserved_ok_q <= 1'b0;
      good_q <= 1'b0;
      sds_q <= 8'h00;
      row_field_q <= 6'd0;
    end else if (start_byte) begin
      crc_q <= crc8_byte(8'h00, byte_q);
      reserved_ok_q <= 1'b1;
      sds_q <= byte_q;
    end else if (header_byte) begin
      crc_q <= crc_next;
      if (byte_count_q == 3'd1) begin
        row_field_q <= byte_q[5:0];
        reserved_ok_q <= (byte_q[7:6] == 2'b00);
      end
      if (byte_count_q == 3'd2) begin
        reserved_ok_q <= reserved_ok_q && (byte_q == 8'h00);
      end
      if (byte_count_q == 3'd3) begin
        good_q <= reserved_ok_q && (crc_q == byte_q);
      end
    end
  end

  // Count header bytes, then row bytes by word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count_q <= 3'd0;
      word_count_q <= 6'd0;
    end else if (start_byte) begin
      byte_count_q <= 3'd1;
    end else if (header_last) begin
      byte_count_q <= 3'd0;
      word_count_q <= 6'd0;
    end else if (header_byte || row_byte) begin
      byte_count_q <= byte_count_q + 3'd1;
      if (word_end) begin
        word_count_q <= word_count_q + 6'd1;
      end
    end
  end

  // Mark a header granted in the cycle of the lane's next start. The lane
  // has left LANE_REQUEST when the answer comes, so an acceptance must be
  // taken here and released at once, or its row stays claimed.
  assign offer_cut = start_byte && (state_q == LANE_REQUEST) && hdr_grant && !release_q;
  assign cut_accept = cut_offer_q && hdr_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_offer_q <= 1'b0;
    end else begin
      cut_offer_q <= offer_cut;
    end
  end

  // Take the row and half at acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_half_q <= 1'b0;
      row_number_q <= 6'd0;
    end else if (((state_q == LANE_WAIT) && hdr_accept) || cut_accept) begin
      row_half_q <= hdr_half;
      row_number_q <= row_field_q;
    end
  end

  // Pack row bytes 0 to 6 of the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assemble_q <= '0;
    end else if (row_byte && !word_end) begin
      assemble_q[byte_count_q] <= byte_q;
    end
  end

  // Land the row with its last byte. The sequencer counts the landing two
  // cycles later, in the cycle that a header ending with that byte would be
  // looked up, and takes it if the half is still filling then. The lane
  // judges the same condition in the same cycle, so both agree on the row.
  assign row_land = word_complete && (word_count_q == 6'd59);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_q <= 1'b0;
      land_check_q <= 1'b0;
    end else begin
      land_q <= row_land;
      land_check_q <= land_q && !clear;
    end
  end

  assign land_valid = land_q;
  assign land_half = row_half_q;

  // Hold the full word until the write port takes it. The last word of a
  // landed row is kept through the close of its half, because the row has
  // landed and C1 and C2 take it.
  assign last_word_ok = hold_landed_q || (land_check_q && !row_closed);
  assign hold_drop = clear || (row_closed && !hold_landed_q) || (start_byte && (state_q == LANE_ROW));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_last_q <= 1'b0;
      hold_word_q <= 6'd0;
      hold_data_q <= 64'h0;
    end else if (word_complete) begin
      hold_valid_q <= 1'b1;
      hold_last_q <= (word_count_q == 6'd59);
      hold_word_q <= word_count_q;
      hold_data_q <= {byte_q, assemble_q};
    end else if (word_grant || hold_drop) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_landed_q <= 1'b0;
    end else if (word_complete || clear) begin
      hold_landed_q <= 1'b0;
    end else if (land_check_q && !row_closed) begin
      hold_landed_q <= 1'b1;
    end
  end

  // Release the claim of an abandoned pair. A start that cuts an accepted
  // pair short leaves its row unwritten, so the sequencer must forget the
  // claim before a later copy of that row comes in. An acceptance is never
  // given in a closed half, and it may have opened the half, so the lane's
  // previous half is not checked for it.
  assign abandon = !clear && ((start_byte && (((state_q == LANE_ROW) && !row_closed) || ((state_q == LANE_WAIT) && hdr_accept))) || cut_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else if (abandon) begin
      release_q <= 1'b1;
    end else if (hdr_grant || clear || row_closed) begin
      release_q <= 1'b0;
    end
  end

  // Flag a start that may cut an accepted pair one cycle before its release,
  // and two cycles before it when the header was granted with the start
  assign pair_cut = (start_byte && ((state_q == LANE_ROW) || (state_q == LANE_WAIT))) || offer_cut || cut_offer_q;

  // Offer a release first, then the header, and the header only after the
  // held word is written, because the acceptance replaces the row and
  // half that the word is written to
  assign hdr_request = release_q || ((state_q == LANE_REQUEST) && !hold_valid_q && !(stale_q && !clear));
  assign hdr_release = release_q;
  assign hdr_release_half = row_half_q;
  assign hdr_good = good_q;
  assign hdr_stale = stale_q;
  assign hdr_sds = sds_q;
  assign hdr_row = release_q ? row_number_q : row_field_q;

  // Write request, the last word only once its row has landed
  assign word_valid = hold_valid_q && (hold_last_q ? last_word_ok : !row_closed);
  assign word_half = row_half_q;
  assign word_row = row_number_q;
  assign word_index = hold_word_q;
  assign word_data = hold_data_q;

  // Check lane rate
  assert property (@(posedge clk) disable iff (!rst_n) !word_complete || !hold_valid_q || word_grant)
    else $error("lane overrun: word %0d complete while word %0d is held", word_count_q, hold_word_q);

  assert property (@(posedge clk) disable iff (!rst_n) !word_end || (state_q == LANE_ROW))
    else $error("lane filled a word before its header was answered");

endmodule
