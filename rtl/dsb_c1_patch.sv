// C1 in-place correction
module dsb_c1_patch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        row_valid,
  output logic        row_take,
  input  logic [6:0]  row_tag,
  input  logic        row_ok,
  input  logic [3:0]  row_count,
  input  logic        entry_valid,
  input  logic [16:0] entry_data,
  output logic        entry_pop,
  output logic [6:0]  tag,
  output logic        rd_valid,
  input  logic        rd_taken,
  output logic [5:0]  rd_word,
  input  logic        rdata_valid,
  input  logic [63:0] rdata,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [5:0]  wr_word,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_mask,
  output logic        res_valid,
  output logic [6:0]  res_tag,
  output logic        res_ok,
  output logic [3:0]  ev_corrected,
  output logic        ev_failed
);

  typedef enum logic [1:0] {
    WORD_FREE,
    WORD_READ,
    WORD_WAIT,
    WORD_WRITE
  } word_state_t;

  logic        active_q;
  logic [6:0]  tag_q;
  logic        ok_q;
  logic [3:0]  left_q;
  logic [3:0]  count_q;

  word_state_t state_q;
  logic [5:0]  word_q;
  logic [63:0] data_q;
  logic [7:0]  mask_q;
  logic        returned_q;

  logic        res_valid_q;
  logic [6:0]  res_tag_q;
  logic        res_ok_q;
  logic [3:0]  ev_corrected_q;
  logic        ev_failed_q;

  logic [5:0]  entry_word;
  logic [2:0]  entry_byte;
  logic [7:0]  entry_value;
  logic [63:0] entry_shifted;
  logic [7:0]  entry_lane;
  logic        available;
  logic        word_free;
  logic        start_word;
  logic        absorb;
  logic        discard;
  logic        returned;
  logic        word_complete;
  logic        finish;

  assign entry_word = entry_data[16:11];
  assign entry_byte = entry_data[10:8];
  assign entry_value = entry_data[7:0];
  assign entry_shifted = {56'h0, entry_value} << {entry_byte, 3'b000};
  assign entry_lane = 8'h01 << entry_byte;

  assign available = active_q && entry_valid && (left_q != 4'd0);
  assign word_free = (state_q == WORD_FREE) || ((state_q == WORD_WRITE) && wr_ready);

  // Close a word once the next entry names another, as entries come grouped by word
  assign discard = available && !ok_q;
  assign start_word = available && ok_q && word_free;
  assign absorb = available && ok_q && ((state_q == WORD_READ) || (state_q == WORD_WAIT)) && (entry_word == word_q);
  assign entry_pop = discard || start_word || absorb;
  assign returned = returned_q || rdata_valid;
  assign word_complete = (left_q == 4'd0) || (entry_valid && (entry_word != word_q));
  assign finish = active_q && (left_q == 4'd0) && word_free;

  assign row_take = row_valid && !active_q;

  // Take the next row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      tag_q <= '0;
      ok_q <= 1'b0;
      left_q <= '0;
      count_q <= '0;
    end else if (clear) begin
      active_q <= 1'b0;
    end else if (row_take) begin
      active_q <= 1'b1;
      tag_q <= row_tag;
      ok_q <= row_ok;
      left_q <= row_count;
      count_q <= row_count;
    end else begin
      if (entry_pop) begin
        left_q <= left_q - 1'b1;
      end
      if (finish) begin
        active_q <= 1'b0;
      end
    end
  end

  // Read, merge and write back one word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= WORD_FREE;
      word_q <= '0;
      mask_q <= '0;
      returned_q <= 1'b0;
    end else if (clear) begin
      state_q <= WORD_FREE;
    end else if (start_word) begin
      state_q <= WORD_READ;
      word_q <= entry_word;
      mask_q <= entry_lane;
      returned_q <= 1'b0;
    end else begin
      if (absorb) begin
        mask_q <= mask_q | entry_lane;
      end
      case (state_q)
        WORD_READ: begin
          if (rd_taken) begin
            state_q <= WORD_WAIT;
          end
        end
        WORD_WAIT: begin
          returned_q <= returned;
          if (returned && word_complete) begin
            state_q <= WORD_WRITE;
          end
        end
        WORD_WRITE: begin
          if (wr_ready) begin
            state_q <= WORD_FREE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Collect corrections, then fold in the read data. Both are XORs, so a
  // correction that arrives after the data is still applied.
  logic data_clk;

  dsb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start_word || absorb || (rdata_valid && (state_q == WORD_WAIT))),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (start_word) begin
      data_q <= entry_shifted;
    end else begin
      data_q <= data_q ^ (absorb ? entry_shifted : 64'h0) ^ (rdata_valid ? rdata : 64'h0);
    end
  end

  // Report the row after its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_tag_q <= '0;
      res_ok_q <= 1'b0;
      ev_corrected_q <= '0;
      ev_failed_q <= 1'b0;
    end else if (clear) begin
      res_valid_q <= 1'b0;
      ev_corrected_q <= '0;
      ev_failed_q <= 1'b0;
    end else begin
      res_valid_q <= finish;
      ev_corrected_q <= (finish && ok_q) ? count_q : 4'd0;
      ev_failed_q <= finish && !ok_q;
      if (finish) begin
        res_tag_q <= tag_q;
        res_ok_q <= ok_q;
      end
    end
  end

  assign tag = tag_q;
  assign rd_valid = (state_q == WORD_READ);
  assign rd_word = word_q;
  assign wr_valid = (state_q == WORD_WRITE);
  assign wr_word = word_q;
  assign wr_data = data_q;
  assign wr_mask = mask_q;
  assign res_valid = res_valid_q;
  assign res_tag = res_tag_q;
  assign res_ok = res_ok_q;
  assign ev_corrected = ev_corrected_q;
  assign ev_failed = ev_failed_q;

  assert property (@(posedge clk) disable iff (!rst_n) !(rdata_valid && ((state_q != WORD_WAIT) || returned_q)))
    else $error("dsb_c1_patch: read data with no read in flight");

endmodule
