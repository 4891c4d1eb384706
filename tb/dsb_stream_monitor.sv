// Output stream monitor
`timescale 1ns/1ps
module dsb_stream_monitor
  import dsb_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [63:0] axis_tdata,
  input  logic        axis_tvalid,
  input  logic        axis_tlast,
  input  logic [7:0]  axis_tuser,
  input  logic [7:0]  axis_tid,
  output logic        axis_tready
);

  clocking sample @(posedge clk);
    default input #1step;
    input axis_tdata, axis_tvalid, axis_tlast, axis_tuser, axis_tid, axis_tready, rst_n;
  endclocking

  packet_t        expected [$];
  packet_record_t finished [$];
  packet_record_t current;
  int             beat = 0;
  int             beats_total = 0;
  int             unexpected = 0;
  int             differences = 0;
  bit             checking = 0;
  bit             close_armed = 0;
  bit             reset_low = 0;
  int             ready_mode = READY_HIGH;
  int             ready_percent = 100;
  int             burst_left = 0;
  bit             burst_level = 1;

  initial axis_tready = 1'b1;

  function automatic void expect_packet(packet_t packet);
    expected.push_back(packet);
  endfunction

  // Forget every packet that a core reset or BIST abandons
  function automatic void discard();
    expected.delete();
    beat = 0;
    differences = 0;
  endfunction

  function automatic void set_ready(int mode, int percent);
    ready_mode = mode;
    ready_percent = percent;
  endfunction

  function automatic bit idle();
    return expected.size() == 0;
  endfunction

  // Generate axis_tready
  always @(posedge clk) begin
    case (ready_mode)
      READY_LOW: axis_tready <= 1'b0;
      READY_RANDOM: axis_tready <= random_below(100) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = random_below(100) < ready_percent;
          burst_left = 1 + random_below(burst_level ? 40 : 60);
        end
        burst_left--;
        axis_tready <= burst_level;
      end
      default: axis_tready <= 1'b1;
    endcase
  end

  // Report the first few differences of a packet in full
  function automatic void difference(string text);
    if (differences < 3) miss(text);
    differences++;
  endfunction

  // Compare one handshake with the packet at the head of the queue
  function automatic void take_beat();
    packet_t packet;
    logic [79:0] word;
    logic [7:0] mask;
    logic [7:0] user;
    logic [63:0] data;
    int row;
    int erasures;
    bit closing;
    beats_total++;
    if (expected.size() == 0) begin
      unexpected++;
      miss($sformatf("beat with no packet expected: tid 0x%02h tdata 0x%016h tuser 0x%02h tlast %0b",
                     sample.axis_tid, sample.axis_tdata, sample.axis_tuser, sample.axis_tlast));
      return;
    end
    packet = expected[0];
    if (beat == 0) begin
      current.tid = packet.tid;
      current.first_edge = cycle;
      current.first_time = $realtime;
      current.closed_early = 0;
    end
    if (sample.axis_tid !== packet.tid[7:0]) begin
      difference($sformatf("packet tid 0x%02h beat %0d: axis_tid expected 0x%02h, got 0x%02h",
                     packet.tid, beat, packet.tid, sample.axis_tid));
    end
    closing = packet.may_close && close_armed && sample.axis_tlast === 1'b1 && beat != BEATS - 1;
    if (closing) begin
      if (sample.axis_tdata !== 64'h0 || sample.axis_tuser !== 8'hFF) begin
        difference($sformatf("packet tid 0x%02h closing beat %0d: expected tdata 0 tuser 0xff, got tdata 0x%016h tuser 0x%02h",
                       packet.tid, beat, sample.axis_tdata, sample.axis_tuser));
      end
      progress($sformatf("packet tid 0x%02h closed early after %0d beats", packet.tid, beat));
      current.closed_early = 1;
      finish_packet(beat + 1);
      return;
    end
    if (packet.kind == PACKET_CASE) begin
      word = out_beat(packet.case_index, beat);
      mask = word[79:72];
      user = word[71:64];
      data = word[63:0];
    end else begin
      word = out_beat(CASE_CLEAN, beat);
      data = word[63:0];
      row = beat / ROW_WORDS;
      erasures = ROWS - count_ones(packet.landed);
      if (erasures <= MAX_ERASURES) begin
        mask = 8'hFF;
        user = 8'h00;
      end else begin
        mask = packet.landed[row] ? 8'hFF : 8'h00;
        user = 8'hFF;
      end
    end
    if (sample.axis_tuser !== user) begin
      difference($sformatf("packet tid 0x%02h beat %0d: tuser expected 0x%02h, got 0x%02h",
                     packet.tid, beat, user, sample.axis_tuser));
    end
    for (int index = 0; index < 8; index++) begin
      if (mask[index] && sample.axis_tdata[index * 8 +: 8] !== data[index * 8 +: 8]) begin
        difference($sformatf("packet tid 0x%02h beat %0d byte %0d: expected 0x%02h, got 0x%02h",
                       packet.tid, beat, index, data[index * 8 +: 8], sample.axis_tdata[index * 8 +: 8]));
        break;
      end
    end
    if (sample.axis_tlast !== (beat == BEATS - 1)) begin
      difference($sformatf("packet tid 0x%02h beat %0d: tlast %0b", packet.tid, beat, sample.axis_tlast));
    end
    beat++;
    if (beat == BEATS) finish_packet(BEATS);
  endfunction

  function automatic void finish_packet(int beats);
    current.last_edge = cycle;
    current.last_time = $realtime;
    current.beats = beats;
    finished.push_back(current);
    void'(expected.pop_front());
    beat = 0;
    if (differences > 3) miss($sformatf("packet tid 0x%02h: %0d differences in all, the first 3 shown", current.tid, differences));
    differences = 0;
    progress($sformatf("packet tid 0x%02h: %0d beats from cycle %0d to %0d", current.tid, beats, current.first_edge, cycle));
  endfunction

  // Watch every edge
  always @(sample) begin
    reset_low = (sample.rst_n !== 1'b1);
    if (checking) begin
      if ($isunknown(sample.axis_tvalid)) begin
        miss("axis_tvalid is unknown");
      end else if (sample.axis_tvalid && reset_low) begin
        miss("axis_tvalid high while rst_n is low");
      end else if (sample.axis_tvalid && sample.axis_tready) begin
        take_beat();
      end
    end
  end

  // Hold a stalled beat until it is taken
  property stalled_beat_holds;
    @(posedge clk) disable iff (!checking || !rst_n)
      axis_tvalid && !axis_tready |=> axis_tvalid && $stable(axis_tdata) && $stable(axis_tuser)
                                      && $stable(axis_tlast) && $stable(axis_tid);
  endproperty

  assert_stalled_beat_holds: assert property (stalled_beat_holds)
    else miss("a stalled beat changed or was withdrawn before axis_tready");

endmodule
