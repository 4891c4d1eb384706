// Register ring master
`timescale 1ns/1ps
module dsb_ring_master
  import dsb_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  clocking sample @(posedge ring_clk);
    default input #1step;
    input ring_in_data, ring_in_frame, ring_out_data, ring_out_frame, ring_rst_n;
  endclocking

  // Bytes to send, one a cycle, bit 8 is the frame flag
  logic [8:0] send_queue [$];

  // What came back
  logic [7:0] reply [$];
  bit         reply_done = 0;
  bit         lock = 0;

  // Checker state
  bit         checking = 0;
  int         active_count = 0;
  bit         previous_active = 0;
  bit         previous_frame = 0;
  int         position = 0;
  bit         frame_checked = 0;
  logic [7:0] hop = 0;
  logic [7:0] command = 0;
  bit         expect_frame = 0;
  bit         expect_known = 0;
  logic [7:0] expect_data = 0;
  int         expect_position = 0;
  bit         reply_open = 0;

  initial begin
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
  end

  // Drive the queue, noise between frames
  always @(posedge ring_clk) begin
    logic [8:0] entry;
    if (send_queue.size() != 0) begin
      entry = send_queue.pop_front();
      ring_in_frame <= entry[8];
      ring_in_data <= entry[7:0];
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= random_word() & 8'hFF;
    end
  end

  // Check each output byte against the input byte one cycle earlier
  always @(sample) begin
    bit active;
    bit low;
    low = (sample.ring_rst_n !== 1'b1);
    if (low) active_count = 0;
    else if (active_count < 3) active_count++;
    active = active_count >= 3;

    if (checking) begin
      if ($isunknown(sample.ring_out_frame)) begin
        miss("ring_out_frame is unknown");
      end else if (low) begin
        if (sample.ring_out_frame) miss("ring_out_frame high while ring_rst_n is low");
      end else if (sample.ring_out_frame !== expect_frame) begin
        miss($sformatf("ring_out_frame expected %0b, got %0b", expect_frame, sample.ring_out_frame));
      end else if (expect_frame && expect_known && sample.ring_out_data !== expect_data) begin
        miss($sformatf("ring_out byte %0d of a frame with hop %0d: expected 0x%02h, got 0x%02h",
                       expect_position, hop, expect_data, sample.ring_out_data));
      end else if (!expect_frame && expect_known && sample.ring_out_data !== expect_data) begin
        miss($sformatf("ring_out byte between frames: expected 0x%02h, got 0x%02h", expect_data, sample.ring_out_data));
      end
    end

    // Collect the reply
    if (sample.ring_out_frame === 1'b1) begin
      reply.push_back(sample.ring_out_data);
      reply_open = 1;
    end else if (reply_open) begin
      reply_open = 0;
      reply_done = 1;
    end

    // Work out the next output byte, which between frames is the input byte
    expect_frame = active && (sample.ring_in_frame === 1'b1);
    expect_known = active && !expect_frame;
    expect_data = sample.ring_in_data;
    if (expect_frame) begin
      if (previous_frame && previous_active) begin
        position++;
      end else begin
        position = 0;
        frame_checked = !previous_frame;
      end
      expect_position = position;
      expect_known = frame_checked;
      expect_data = sample.ring_in_data;
      case (position)
        0: begin
          hop = sample.ring_in_data;
          expect_data = sample.ring_in_data - 8'd1;
        end
        1: command = sample.ring_in_data;
        2, 3: if (hop == 0 && !command[7]) expect_known = 0;
        4: if (hop == 0) expect_data = {sample.ring_in_data[7:2], frame_error(command), 1'b1};
        default: ;
      endcase
    end
    previous_frame = (sample.ring_in_frame === 1'b1);
    previous_active = active;
  end

  // Take the node as reset now, as on leaving test mode
  function automatic void node_reset();
    active_count = 0;
    expect_frame = 0;
    expect_known = 0;
  endfunction

  // Send one frame and collect what the node passes on
  task automatic exchange(input logic [7:0] bytes [$], output logic [7:0] received [$], input bit want_reply = 1);
    int waited;
    while (lock) @(posedge ring_clk);
    lock = 1;
    #1;
    reply.delete();
    reply_done = 0;
    foreach (bytes[index]) send_queue.push_back({1'b1, bytes[index]});
    send_queue.push_back({1'b0, 8'h00});
    waited = 0;
    while (!reply_done && waited < bytes.size() + 8) begin
      @(posedge ring_clk);
      waited++;
    end
    received = reply;
    if (want_reply && !reply_done) begin
      miss($sformatf("ring frame of %0d bytes got no reply", bytes.size()));
    end else if (want_reply && reply.size() != bytes.size()) begin
      miss($sformatf("ring frame of %0d bytes came back with %0d", bytes.size(), reply.size()));
    end
    lock = 0;
  endtask

  task automatic read(input logic [5:0] address, output logic [15:0] value, output bit error);
    logic [7:0] bytes [$];
    logic [7:0] received [$];
    bytes = '{8'h00, {2'b00, address}, random_word() & 8'hFF, random_word() & 8'hFF, random_word() & 8'hFC};
    exchange(bytes, received);
    value = 16'h0;
    error = 1;
    if (received.size() == 5) begin
      value = {received[2], received[3]};
      error = received[4][1];
    end
  endtask

  task automatic write(input logic [5:0] address, input logic [15:0] value, output bit error);
    logic [7:0] bytes [$];
    logic [7:0] received [$];
    bytes = '{8'h00, {2'b10, address}, value[15:8], value[7:0], random_word() & 8'hFC};
    exchange(bytes, received);
    error = 1;
    if (received.size() == 5) error = received[4][1];
  endtask

  // Two frames with one idle cycle between them
  task automatic back_to_back(input logic [7:0] first [$], input logic [7:0] second [$]);
    while (lock) @(posedge ring_clk);
    lock = 1;
    #1;
    foreach (first[index]) send_queue.push_back({1'b1, first[index]});
    send_queue.push_back({1'b0, 8'h00});
    foreach (second[index]) send_queue.push_back({1'b1, second[index]});
    send_queue.push_back({1'b0, 8'h00});
    repeat (first.size() + second.size() + 8) @(posedge ring_clk);
    lock = 0;
  endtask

endmodule
