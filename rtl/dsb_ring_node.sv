// Register ring node
module dsb_ring_node (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_frame,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_frame,

  input  logic             tap_request,
  input  logic             tap_write,
  input  logic [5:0]       tap_address,
  input  logic [15:0]      tap_wdata,
  output logic             tap_ack,
  output logic             tap_error,
  output logic [15:0]      tap_rdata,

  input  logic             clk,
  input  logic             rst_n,
  input  logic [8:0][15:0] counter_values,
  input  logic [5:0]       half_state,
  output logic             cfg_enable,
  output logic [15:0]      cfg_idle_limit
);

  localparam logic [15:0] BLOCK_ID = 16'h05B1;

  // Frame parsing
  logic [2:0] byte_index_q;
  logic       serve_q;
  logic       write_q;
  logic [5:0] address_q;
  logic [15:0] data_q;
  logic [7:0] out_data_q;
  logic       out_frame_q;
  logic       frame_read;
  logic       frame_write;
  logic       frame_access;

  // Register access, from a frame or the TAP
  logic        tap_request_sync;
  logic        tap_go;
  logic        tap_ack_q;
  logic        tap_error_q;
  logic [15:0] tap_rdata_q;
  logic [5:0]  access_address;
  logic        frame_error;
  logic        tap_access_error;
  logic [15:0] read_value;
  logic        write_enable;
  logic [15:0] write_data;

  // Registers
  logic        control_enable_q;
  logic [15:0] idle_limit_q;
  logic [15:0] scratch_q;

  // Transfer loop with the core clock
  logic [1:0]       settle_q;
  logic             loop_request_q;
  logic             loop_start;
  logic             loop_ack;
  logic             loop_ack_sync;
  logic             snap_enable_q;
  logic [15:0]      snap_idle_limit_q;
  logic [8:0][15:0] held_counter_values;
  logic [5:0]       held_half_state;
  logic [8:0][15:0] counter_copy_q;
  logic [5:0]       half_state_copy_q;

  function automatic logic address_known(input logic [5:0] address);
    return (address <= 6'h04) || (address >= 6'h10 && address <= 6'h18);
  endfunction

  function automatic logic address_writable(input logic [5:0] address);
    return (address == 6'h01) || (address == 6'h02) || (address == 6'h04);
  endfunction

  // Read at byte 2 and write at byte 4, so that a short frame writes nothing
  assign frame_read = ring_in_frame && byte_index_q == 3'd2 && serve_q && !write_q;
  assign frame_write = ring_in_frame && byte_index_q == 3'd4 && serve_q && write_q;
  assign frame_access = frame_read || frame_write;

  // Let a frame access go first and move a TAP access to the next cycle
  assign tap_go = tap_request_sync && !tap_ack_q && !frame_access;

  assign access_address = frame_access ? address_q : tap_address;
  assign frame_error = !address_known(address_q) || (write_q && !address_writable(address_q));
  assign tap_access_error = !address_known(tap_address) || (tap_write && !address_writable(tap_address));
  assign write_enable = frame_write || (tap_go && tap_write);
  assign write_data = frame_write ? data_q : tap_wdata;

  // Read select
  always_comb begin
    case (access_address)
      6'h00:   read_value = BLOCK_ID;
      6'h01:   read_value = {15'b0, control_enable_q};
      6'h02:   read_value = idle_limit_q;
      6'h03:   read_value = {9'b0, half_state_copy_q[5:3], 1'b0, half_state_copy_q[2:0]};
      6'h04:   read_value = scratch_q;
      6'h10:   read_value = counter_copy_q[0];
      6'h11:   read_value = counter_copy_q[1];
      6'h12:   read_value = counter_copy_q[2];
      6'h13:   read_value = counter_copy_q[3];
      6'h14:   read_value = counter_copy_q[4];
      6'h15:   read_value = counter_copy_q[5];
      6'h16:   read_value = counter_copy_q[6];
      6'h17:   read_value = counter_copy_q[7];
      6'h18:   read_value = counter_copy_q[8];
      default: read_value = 16'h0000;
    endcase
  end

  // Writable registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_enable_q <= 1'b1;
      idle_limit_q <= 16'h0100;
      scratch_q <= 16'h0000;
    end else if (write_enable) begin
      if (access_address == 6'h01) begin
        control_enable_q <= write_data[0];
      end
      if (access_address == 6'h02) begin
        idle_limit_q <= write_data;
      end
      if (access_address == 6'h04) begin
        scratch_q <= write_data;
      end
    end
  end

  // Frame fields
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index_q <= '0;
      serve_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      data_q <= '0;
    end else if (!ring_in_frame) begin
      byte_index_q <= '0;
    end else begin
      if (byte_index_q != 3'd5) begin
        byte_index_q <= byte_index_q + 3'd1;
      end
      case (byte_index_q)
        3'd0: begin
          serve_q <= ring_in_data == 8'h00;
        end
        3'd1: begin
          write_q <= ring_in_data[7];
          address_q <= ring_in_data[5:0];
        end
        3'd2: begin
          if (write_q) begin
            data_q[15:8] <= ring_in_data;
          end else if (serve_q) begin
            data_q[7:0] <= read_value[7:0];
          end
        end
        3'd3: begin
          if (write_q) begin
            data_q[7:0] <= ring_in_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Forward every byte one cycle later
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_frame_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_frame_q <= ring_in_frame;
      if (ring_in_frame && byte_index_q == 3'd0) begin
        out_data_q <= ring_in_data - 8'd1;
      end else if (frame_read) begin
        out_data_q <= read_value[15:8];
      end else if (ring_in_frame && byte_index_q == 3'd3 && serve_q && !write_q) begin
        out_data_q <= data_q[7:0];
      end else if (ring_in_frame && byte_index_q == 3'd4 && serve_q) begin
        out_data_q <= {ring_in_data[7:2], ring_in_data[1] | frame_error, 1'b1};
      end else begin
        out_data_q <= ring_in_data;
      end
    end
  end

  // TAP access
  dsb_sync #(
    .WIDTH (1)
  ) u_tap_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (tap_request),
    .q     (tap_request_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tap_ack_q <= 1'b0;
    end else if (tap_go) begin
      tap_ack_q <= 1'b1;
    end else if (!tap_request_sync) begin
      tap_ack_q <= 1'b0;
    end
  end

  // Keep the result through ring_rst_n, because the TAP can still see the
  // acknowledge for two tck edges after the reset drops it
  always_ff @(posedge ring_clk) begin
    if (tap_go) begin
      tap_error_q <= tap_access_error;
      tap_rdata_q <= tap_write ? 16'h0000 : read_value;
    end
  end

  // Transfer loop, ring end
  dsb_sync #(
    .WIDTH (1)
  ) u_loop_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (loop_ack),
    .q     (loop_ack_sync)
  );

  // Start only once the synchronizer shows the real acknowledge, because one
  // left high by a transfer cut by reset would otherwise read as low
  assign loop_start = !loop_request_q && !loop_ack_sync && settle_q[1];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settle_q <= '0;
      loop_request_q <= 1'b0;
      counter_copy_q <= '0;
      half_state_copy_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (loop_request_q && loop_ack_sync) begin
        loop_request_q <= 1'b0;
        counter_copy_q <= held_counter_values;
        half_state_copy_q <= held_half_state;
      end else if (loop_start) begin
        loop_request_q <= 1'b1;
      end
    end
  end

  // Keep the snapshot through ring_rst_n, because the core can still see the
  // request for two clk edges after the reset drops it
  always_ff @(posedge ring_clk) begin
    if (loop_start) begin
      snap_enable_q <= control_enable_q;
      snap_idle_limit_q <= idle_limit_q;
    end
  end

  dsb_ring_core_side u_core_side (
    .clk                 (clk),
    .rst_n               (rst_n),
    .transfer_request    (loop_request_q),
    .transfer_ack        (loop_ack),
    .ring_enable         (snap_enable_q),
    .ring_idle_limit     (snap_idle_limit_q),
    .counter_values      (counter_values),
    .half_state          (half_state),
    .held_counter_values (held_counter_values),
    .held_half_state     (held_half_state),
    .cfg_enable          (cfg_enable),
    .cfg_idle_limit      (cfg_idle_limit)
  );

  assign ring_out_data = out_data_q;
  assign ring_out_frame = out_frame_q;
  assign tap_ack = tap_ack_q;
  assign tap_error = tap_error_q;
  assign tap_rdata = tap_rdata_q;

  // Crossing rules. The data behind a request or acknowledge may change
  // only once the sender has held it low for two edges of this clock and
  // this side sees it low, so that the data holds from the rise until this
  // side has seen the fall, through the sender's reset too.
  tap_command_held: assert property (
    @(posedge ring_clk)
    $changed({tap_write, tap_address, tap_wdata})
    |-> !$past(tap_request || tap_request_sync) && !$past(tap_request, 2)
  );

  counter_copy_held: assert property (
    @(posedge ring_clk)
    $changed({held_counter_values, held_half_state})
    |-> !$past(loop_ack || loop_ack_sync) && !$past(loop_ack, 2)
  );

  // The TAP command reaches registers only through the access select. Unless
  // the access is the frame's own, it may load them only while the request
  // is seen with a command that has held over the last two edges.
  tap_command_settled: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    !frame_access
    && !(tap_request_sync
         && $stable({tap_write, tap_address, tap_wdata})
         && {tap_write, tap_address, tap_wdata} == $past({tap_write, tap_address, tap_wdata}, 2))
    |=> $stable({control_enable_q, idle_limit_q, scratch_q, tap_error_q, tap_rdata_q})
        && ($stable(data_q[7:0]) || data_q[7:0] == $past(ring_in_data))
  );

endmodule
