// Dataset buffer
module dsb_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              scan_en,
  input  logic              stop,
  input  logic              bist_active,
  output logic              idle,

  input  logic              ing_wr_valid,
  output logic              ing_wr_ready,
  input  logic              ing_wr_half,
  input  logic [5:0]        ing_wr_row,
  input  logic [5:0]        ing_wr_word,
  input  logic [63:0]       ing_wr_data,

  input  logic              c1_wr_valid,
  output logic              c1_wr_ready,
  input  logic              c1_wr_half,
  input  logic [5:0]        c1_wr_row,
  input  logic [5:0]        c1_wr_word,
  input  logic [63:0]       c1_wr_data,
  input  logic [7:0]        c1_wr_mask,

  input  logic              c2_wr_valid,
  output logic              c2_wr_ready,
  input  logic              c2_wr_half,
  input  logic [5:0]        c2_wr_row,
  input  logic [5:0]        c2_wr_word,
  input  logic [63:0]       c2_wr_data,
  input  logic [7:0]        c2_wr_mask,

  input  logic              c1_rd_valid,
  output logic              c1_rd_ready,
  input  logic              c1_rd_half,
  input  logic [5:0]        c1_rd_row,
  input  logic [5:0]        c1_rd_word,
  output logic              c1_rdata_valid,
  output logic [63:0]       c1_rdata,

  input  logic              c2_rd_valid,
  output logic              c2_rd_ready,
  input  logic              c2_rd_half,
  input  logic [5:0]        c2_rd_row,
  input  logic [5:0]        c2_rd_word,
  output logic              c2_rdata_valid,
  output logic [63:0]       c2_rdata,

  input  logic              st_rd_valid,
  output logic              st_rd_ready,
  input  logic              st_rd_half,
  input  logic [5:0]        st_rd_row,
  input  logic [5:0]        st_rd_word,
  output logic              st_rdata_valid,
  output logic [63:0]       st_rdata,

  input  logic [15:0]       bist_men,
  input  logic [15:0]       bist_wen,
  input  logic [15:0]       bist_ren,
  input  logic [15:0][8:0]  bist_addr,
  input  logic [15:0][63:0] bist_din,
  input  logic [15:0][63:0] bist_bm,
  output logic [15:0][63:0] capture_data
);

  // Write requests by half
  logic [1:0]       ingest_write;
  logic [1:0]       c1_write;
  logic [1:0]       c2_write;
  logic [1:0]       write_take;
  logic [1:0][5:0]  write_row;
  logic [1:0][5:0]  write_word;
  logic [1:0][63:0] write_data;
  logic [1:0][7:0]  write_mask;

  assign ingest_write = {ing_wr_valid & ing_wr_half, ing_wr_valid & ~ing_wr_half};
  assign c1_write = {c1_wr_valid & c1_wr_half, c1_wr_valid & ~c1_wr_half};
  assign c2_write = {c2_wr_valid & c2_wr_half, c2_wr_valid & ~c2_wr_half};

  // Rank the writes of each half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_take[h] = ~stop & (ingest_write[h] | c1_write[h] | c2_write[h]);
      if (ingest_write[h]) begin
        write_row[h] = ing_wr_row;
        write_word[h] = ing_wr_word;
        write_data[h] = ing_wr_data;
        write_mask[h] = 8'hFF;
      end else if (c1_write[h]) begin
        write_row[h] = c1_wr_row;
        write_word[h] = c1_wr_word;
        write_data[h] = c1_wr_data;
        write_mask[h] = c1_wr_mask;
      end else begin
        write_row[h] = c2_wr_row;
        write_word[h] = c2_wr_word;
        write_data[h] = c2_wr_data;
        write_mask[h] = c2_wr_mask;
      end
    end
  end

  assign ing_wr_ready = ~stop;
  assign c1_wr_ready = ~stop & ~ingest_write[c1_wr_half];
  assign c2_wr_ready = ~stop & ~ingest_write[c2_wr_half] & ~c1_write[c2_wr_half];

  // Refuse a read of the macro that its half writes
  logic c1_read_conflict;
  logic c2_read_conflict;
  logic st_read_conflict;

  assign c1_read_conflict = write_take[c1_rd_half] & (write_row[c1_rd_half][2:0] == c1_rd_row[2:0]);
  assign c2_read_conflict = write_take[c2_rd_half] & (write_row[c2_rd_half][2:0] == c2_rd_row[2:0]);
  assign st_read_conflict = write_take[st_rd_half] & (write_row[st_rd_half][2:0] == st_rd_row[2:0]);

  // Read requests by half
  logic       c1_read_open;
  logic       c2_read_open;
  logic       st_read_open;
  logic [1:0] c1_read;
  logic [1:0] c2_read;
  logic [1:0] st_read;

  assign c1_read_open = c1_rd_valid & ~c1_read_conflict;
  assign c2_read_open = c2_rd_valid & ~c2_read_conflict;
  assign st_read_open = st_rd_valid & ~st_read_conflict;
  assign c1_read = {c1_read_open & c1_rd_half, c1_read_open & ~c1_rd_half};
  assign c2_read = {c2_read_open & c2_rd_half, c2_read_open & ~c2_rd_half};
  assign st_read = {st_read_open & st_rd_half, st_read_open & ~st_rd_half};

  // Rank the reads of each half
  logic [1:0]      c1_read_take;
  logic [1:0]      c2_read_take;
  logic [1:0]      st_read_take;
  logic [1:0]      read_take;
  logic [1:0][5:0] read_row;
  logic [1:0][5:0] read_word;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      c1_read_take[h] = ~stop & c1_read[h];
      c2_read_take[h] = ~stop & ~c1_read[h] & c2_read[h];
      st_read_take[h] = ~stop & ~c1_read[h] & ~c2_read[h] & st_read[h];
      read_take[h] = c1_read_take[h] | c2_read_take[h] | st_read_take[h];
      if (c1_read[h]) begin
        read_row[h] = c1_rd_row;
        read_word[h] = c1_rd_word;
      end else if (c2_read[h]) begin
        read_row[h] = c2_rd_row;
        read_word[h] = c2_rd_word;
      end else begin
        read_row[h] = st_rd_row;
        read_word[h] = st_rd_word;
      end
    end
  end

  assign c1_rd_ready = ~stop & ~c1_read_conflict;
  assign c2_rd_ready = ~stop & ~c2_read_conflict & ~c1_read[c2_rd_half];
  assign st_rd_ready = ~stop & ~st_read_conflict & ~c1_read[st_rd_half] & ~c2_read[st_rd_half];

  // Decode the macro of each take
  logic [15:0] write_select;
  logic [15:0] read_select;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      write_select[m] = write_take[m / 8] & (write_row[m / 8][2:0] == 3'(m % 8));
      read_select[m] = read_take[m / 8] & (read_row[m / 8][2:0] == 3'(m % 8));
    end
  end

  // Central request registers
  logic [15:0]      write_select_q;
  logic [15:0]      read_select_q;
  logic [1:0][8:0]  read_address_q;
  logic [1:0][2:0]  read_source_q;
  logic [1:0][8:0]  write_address_q;
  logic [1:0][63:0] write_data_q;
  logic [1:0][7:0]  write_mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_q <= '0;
      read_select_q <= '0;
      read_address_q <= '0;
      read_source_q <= '0;
    end else begin
      write_select_q <= write_select;
      read_select_q <= read_select;
      for (int h = 0; h < 2; h++) begin
        read_address_q[h] <= {read_row[h][5:3], read_word[h]};
        read_source_q[h] <= {st_read_take[h], c2_read_take[h], c1_read_take[h]};
      end
    end
  end

  // Load the write data of a half only when it writes
  for (genvar h = 0; h < 2; h++) begin : g_write
    logic write_clk;

    dsb_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_take[h]),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_address_q[h] <= '0;
        write_data_q[h] <= '0;
        write_mask_q[h] <= '0;
      end else begin
        write_address_q[h] <= {write_row[h][5:3], write_word[h]};
        write_data_q[h] <= write_data[h];
        write_mask_q[h] <= write_mask[h];
      end
    end
  end

  // Macros, half 0 west and half 1 east
  for (genvar m = 0; m < 16; m++) begin : g_macro
    dsb_sram u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .scan_en       (scan_en),
      .bist_active   (bist_active),
      .write_select  (write_select_q[m]),
      .read_select   (read_select_q[m]),
      .write_address (write_address_q[m / 8]),
      .read_address  (read_address_q[m / 8]),
      .write_data    (write_data_q[m / 8]),
      .write_mask    (write_mask_q[m / 8]),
      .bist_men      (bist_men[m]),
      .bist_wen      (bist_wen[m]),
      .bist_ren      (bist_ren[m]),
      .bist_addr     (bist_addr[m]),
      .bist_din      (bist_din[m]),
      .bist_bm       (bist_bm[m]),
      .capture_data  (capture_data[m])
    );
  end

  // Channel merges, A and B of each half
  logic [3:0][63:0] merge_data;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    dsb_buffer_merge u_merge (
      .clk          (clk),
      .rst_n        (rst_n),
      .read_select  (read_select_q[4*c +: 4]),
      .capture_data (capture_data[4*c +: 4]),
      .merge_data   (merge_data[c])
    );
  end

  // Carry the requester of each read along the pipeline
  logic [1:0][2:0]  macro_source_q;
  logic [1:0][2:0]  capture_source_q;
  logic [1:0][2:0]  merge_source_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_source_q <= '0;
      capture_source_q <= '0;
      merge_source_q <= '0;
    end else begin
      macro_source_q <= read_source_q;
      capture_source_q <= macro_source_q;
      merge_source_q <= capture_source_q;
    end
  end

  // Centre read registers and returns
  logic [1:0][63:0] centre_q;
  logic             c1_return_q;
  logic             c2_return_q;
  logic             st_return_q;
  logic             c1_return_half_q;
  logic             c2_return_half_q;
  logic             st_return_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_q <= '0;
      c1_return_q <= 1'b0;
      c2_return_q <= 1'b0;
      st_return_q <= 1'b0;
      c1_return_half_q <= 1'b0;
      c2_return_half_q <= 1'b0;
      st_return_half_q <= 1'b0;
    end else begin
      centre_q[0] <= merge_data[0] | merge_data[1];
      centre_q[1] <= merge_data[2] | merge_data[3];
      c1_return_q <= merge_source_q[0][0] | merge_source_q[1][0];
      c2_return_q <= merge_source_q[0][1] | merge_source_q[1][1];
      st_return_q <= merge_source_q[0][2] | merge_source_q[1][2];
      c1_return_half_q <= merge_source_q[1][0];
      c2_return_half_q <= merge_source_q[1][1];
      st_return_half_q <= merge_source_q[1][2];
    end
  end

  assign c1_rdata_valid = c1_return_q;
  assign c2_rdata_valid = c2_return_q;
  assign st_rdata_valid = st_return_q;
  assign c1_rdata = centre_q[c1_return_half_q];
  assign c2_rdata = centre_q[c2_return_half_q];
  assign st_rdata = centre_q[st_return_half_q];

  // Report an empty pipeline, pending writes included
  assign idle = ~(|write_select_q | |read_select_q | |macro_source_q | |capture_source_q
                  | |merge_source_q | c1_return_q | c2_return_q | st_return_q);

  // Request rules
  for (genvar h = 0; h < 2; h++) begin : g_check
    write_one_macro: assert property (
      @(posedge clk) disable iff (!rst_n)
      $onehot0(write_select_q[8*h +: 8])
    );

    read_one_macro: assert property (
      @(posedge clk) disable iff (!rst_n)
      $onehot0(read_select_q[8*h +: 8])
    );

    read_write_apart: assert property (
      @(posedge clk) disable iff (!rst_n)
      (write_select_q[8*h +: 8] & read_select_q[8*h +: 8]) == 8'd0
    );

    take_apart: assert property (
      @(posedge clk) disable iff (!rst_n)
      write_take[h] && read_take[h] |-> write_row[h][2:0] != read_row[h][2:0]
    );
  end

  stop_takes_nothing: assert property (
    @(posedge clk) disable iff (!rst_n)
    stop |-> write_take == 2'd0 && read_take == 2'd0
  );

endmodule
