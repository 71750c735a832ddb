// Input distributor of the filter bank.
// Beats enter a two-entry FIFO at the port, and we handle the beat at its head by kind: samples go
// to lane p mod 4 over the shared lane bus, a header opens a block of 8 or 16 gates and is broadcast,
// and load beats become table writes in the crossbar. Samples and padding go out at most every 2
// cycles in a 16-gate block and every 4 in an 8-gate block. A beat that must wait stays at the head,
// and a block that closes early is first padded with zero samples to the end of its group.
module arf_distributor #(
  parameter int APPLY_MACS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         stream_enable,
  input  logic [15:0]  shadow_loading,
  input  logic [2:0]   shadow_shift,

  input  logic         buffer_room,
  input  logic         header_clear,
  input  logic         load_clear,
  input  logic         block_size,
  input  logic         drained,

  output logic         header_open,
  output logic         header_size,
  output logic         block_close,
  output logic [7:0]   close_groups,
  output logic         gate_entered,
  output logic         gate_written,
  output logic         gate_written_last,

  output logic [127:0] lane_data,
  output logic [3:0]   smp_valid,
  output logic [2:0]   smp_slot,
  output logic [2:0]   smp_gate,
  output logic         hdr_valid,
  output logic [15:0]  block_loading,
  output logic [2:0]   block_shift,

  output logic         load_write,
  output logic         load_sine,
  output logic [10:0]  load_index,
  output logic [127:0] beat_data,

  output logic         cal_valid,
  output logic         sine_valid,
  output logic         event_early_close,
  output logic         event_orphan,
  output logic         event_tlast_missing,
  output logic         event_load_error,
  output logic         event_header_dropped,
  output logic         event_dropped
);

  localparam logic [1:0]  KIND_SAMPLE = 2'd0;
  localparam logic [1:0]  KIND_HEADER = 2'd1;
  localparam logic [1:0]  KIND_CAL = 2'd2;
  localparam logic [1:0]  KIND_SINE = 2'd3;
  localparam logic [12:0] LAST_SAMPLE_8 = 13'd4095;
  localparam logic [12:0] LAST_SAMPLE_16 = 13'd8191;
  localparam logic [11:0] LAST_CAL_BEAT = 12'd2047;
  localparam logic [11:0] LAST_SINE_BEAT = 12'd63;

  logic         tready_q;
  logic         accept;
  logic         head_valid;
  logic         head_valid_next;
  logic         head_load;
  logic         head_clk;
  logic [127:0] head_data;
  logic [1:0]   head_kind;
  logic         head_size;
  logic         head_last;
  logic         spare_valid;
  logic         spare_valid_next;
  logic         spare_load;
  logic         spare_clk;
  logic [127:0] spare_data;
  logic [1:0]   spare_kind;
  logic         spare_size;
  logic         spare_last;

  logic [1:0]   gap;
  logic         gap_free;
  logic         block_open;
  logic         padding;
  logic [12:0]  position;
  logic [5:0]   gate_number;
  logic         size_fits;

  logic         cal_loading;
  logic         sine_loading;
  logic         loading;
  logic [11:0]  load_count;

  logic         handle;
  logic         close_on_beat;
  logic         cut_load;
  logic         step;
  logic         sample_beat;
  logic         sample_send;
  logic         sample_last;
  logic         sample_close;
  logic         sample_early;
  logic         group_start;
  logic         group_end;
  logic [7:0]   groups_begun;
  logic         orphan;
  logic         pad_send;
  logic         send;
  logic         header_beat;
  logic         header_drop;
  logic         header_take;
  logic         load_beat;
  logic         load_same_kind;
  logic         load_overrun;
  logic         load_continue;
  logic         load_start;
  logic         load_drop;
  logic         load_end;
  logic         load_at_last;
  logic         consume;
  logic         bus_load;
  logic         bus_clk;
  logic         block_clk;

  // Input FIFO
  // The head is refilled from the spare entry first, so beats keep their order.
  assign accept = tready_q && s_axis_tvalid;
  assign head_load = (consume && spare_valid) || (accept && (!head_valid || consume));
  assign spare_load = accept && head_valid && (spare_valid || !consume);
  assign head_valid_next = head_load || (head_valid && !consume);
  assign spare_valid_next = spare_load || (spare_valid && !consume);

  arf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_data <= spare_data;
      head_kind <= spare_kind;
      head_size <= spare_size;
      head_last <= spare_last;
    end else begin
      head_data <= s_axis_tdata;
      head_kind <= s_axis_tuser[1:0];
      head_size <= s_axis_tuser[2];
      head_last <= s_axis_tlast;
    end
  end

  arf_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= s_axis_tdata;
    spare_kind <= s_axis_tuser[1:0];
    spare_size <= s_axis_tuser[2];
    spare_last <= s_axis_tlast;
  end

  // Ready is high when an entry will be free in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      tready_q <= stream_enable && !(head_valid_next && spare_valid_next);
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  assign s_axis_tready = tready_q;
  assign beat_data = head_data;

  // Block framing by size
  assign sample_last = position == (block_size ? LAST_SAMPLE_16 : LAST_SAMPLE_8);
  assign group_start = block_size ? position[5:0] == 6'd0 : position[4:0] == 5'd0;
  assign group_end = block_size ? position[5:0] == 6'd63 : position[4:0] == 5'd31;
  assign groups_begun = block_size ? {1'b0, position[12:6]} : {1'b0, position[11:5]};

  // Beat handling
  assign gap_free = gap == 2'd0;
  assign loading = cal_loading || sine_loading;
  assign load_same_kind = (cal_loading && head_kind == KIND_CAL) || (sine_loading && head_kind == KIND_SINE);

  assign pad_send = padding && gap_free && buffer_room;
  assign handle = head_valid && !padding;
  assign close_on_beat = handle && block_open && head_kind != KIND_SAMPLE;
  assign cut_load = handle && loading && !load_same_kind;
  assign step = handle && !close_on_beat && !cut_load;

  assign sample_beat = step && head_kind == KIND_SAMPLE;
  assign sample_send = sample_beat && block_open && gap_free && buffer_room;
  assign orphan = sample_beat && !block_open;
  assign sample_close = sample_send && (sample_last || head_last);
  assign sample_early = sample_send && head_last && !sample_last;

  // A header of the other size waits until every gate of the earlier blocks has left the lanes.
  assign size_fits = head_size == block_size || drained;
  assign header_beat = step && head_kind == KIND_HEADER;
  assign header_drop = header_beat && !(cal_valid && sine_valid);
  assign header_take = header_beat && cal_valid && sine_valid && header_clear && gap_free && size_fits;

  assign load_beat = step && head_kind[1];
  assign load_overrun = head_kind == KIND_SINE ? load_count[11:6] != 6'd0 : load_count[11];
  assign load_continue = load_beat && load_same_kind && !load_overrun && gap_free;
  assign load_drop = load_beat && load_same_kind && load_overrun;
  assign load_start = load_beat && !loading && load_clear && gap_free;
  assign load_end = (load_continue || load_drop || load_start) && head_last;
  assign load_at_last = load_continue && load_count == (head_kind == KIND_SINE ? LAST_SINE_BEAT : LAST_CAL_BEAT);

  assign send = sample_send || pad_send;
  assign consume = sample_send || orphan || header_drop || header_take || load_continue || load_drop || load_start;

  // Sequencer and crossbar requests
  assign header_open = header_take;
  assign header_size = head_size;
  assign block_close = close_on_beat || sample_close;

  always_comb begin
    if (close_on_beat) begin
      close_groups = groups_begun + {7'd0, !group_start};
    end else begin
      close_groups = groups_begun + 8'd1;
    end
  end

  assign gate_entered = send && position[1:0] == 2'd0;
  assign gate_written = send && position[1:0] == 2'd3;
  assign gate_written_last = (sample_close || pad_send) && group_end;

  assign load_write = load_continue || load_start;
  assign load_sine = head_kind == KIND_SINE;
  assign load_index = load_start ? 11'd0 : load_count[10:0];

  // Status events
  assign event_early_close = close_on_beat || sample_early;
  assign event_orphan = orphan;
  assign event_tlast_missing = sample_send && sample_last && !head_last;
  assign event_load_error = cut_load || load_drop || (load_end && !load_at_last);
  assign event_header_dropped = header_drop;
  assign event_dropped = orphan || header_drop || load_drop;

  // Block position, gate number and padding
  // A header leaves the lane bus free for a sample in the next cycle; loads keep 4 cycles a beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 2'd0;
      block_open <= 1'b0;
      padding <= 1'b0;
      position <= 13'd0;
      gate_number <= 6'd0;
    end else begin
      if (send) begin
        gap <= block_size ? 2'd1 : 2'd3;
      end else if (load_write) begin
        gap <= 2'd3;
      end else if (!gap_free) begin
        gap <= gap - 2'd1;
      end

      if (header_take) begin
        block_open <= 1'b1;
      end else if (block_close) begin
        block_open <= 1'b0;
      end

      if (close_on_beat) begin
        padding <= !group_start;
      end else if (sample_early) begin
        padding <= !group_end;
      end else if (pad_send && group_end) begin
        padding <= 1'b0;
      end

      if (header_take) begin
        position <= 13'd0;
      end else if (send) begin
        position <= position + 13'd1;
      end

      if (header_take && head_size != block_size) begin
        gate_number <= 6'd0;
      end else if (send && position[1:0] == 2'd3) begin
        gate_number <= gate_number + 6'd1;
      end
    end
  end

  // Table loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_loading <= 1'b0;
      sine_loading <= 1'b0;
      load_count <= 12'd0;
      cal_valid <= 1'b0;
      sine_valid <= 1'b0;
    end else begin
      if (cut_load || load_end) begin
        cal_loading <= 1'b0;
        sine_loading <= 1'b0;
      end else if (load_start) begin
        cal_loading <= !load_sine;
        sine_loading <= load_sine;
      end

      if (load_start) begin
        load_count <= 12'd1;
      end else if (load_continue) begin
        load_count <= load_count + 12'd1;
      end

      if (load_start && !load_sine) begin
        cal_valid <= 1'b0;
      end else if (load_end && load_at_last && !load_sine) begin
        cal_valid <= 1'b1;
      end

      if (load_start && load_sine) begin
        sine_valid <= 1'b0;
      end else if (load_end && load_at_last && load_sine) begin
        sine_valid <= 1'b1;
      end
    end
  end

  // Lane bus
  assign bus_load = send || header_take;

  arf_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (pad_send) begin
      lane_data <= 128'd0;
    end else begin
      lane_data <= head_data;
    end
    smp_slot <= gate_number[5:3];
    smp_gate <= gate_number[2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 4'd0;
      hdr_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        smp_valid[lane] <= send && position[1:0] == lane[1:0];
      end
      hdr_valid <= header_take;
    end
  end

  // Block control
  arf_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_loading <= shadow_loading;
    block_shift <= shadow_shift;
  end

  // Checks
  property ready_with_room;
    @(posedge clk) disable iff (!rst_n) tready_q |-> !(head_valid && spare_valid);
  endproperty
  assert property (ready_with_room);

  property sends_paced;
    @(posedge clk) disable iff (!rst_n) send |-> !$past(send) && (block_size || (!$past(send, 2) && !$past(send, 3)));
  endproperty
  assert property (sends_paced);

  property one_action;
    @(posedge clk) disable iff (!rst_n) (32'(send) + 32'(header_take) + 32'(load_write)) <= 1;
  endproperty
  assert property (one_action);

  property open_exclusive;
    @(posedge clk) disable iff (!rst_n) !(block_open && loading);
  endproperty
  assert property (open_exclusive);

  // Every block starts on a whole group, so a gate's four beats go to lanes 0 to 3 in order.
  property group_aligned;
    @(posedge clk) disable iff (!rst_n) header_take |-> (block_size ? gate_number[3:0] == 4'd0 : gate_number[2:0] == 3'd0) && position[1:0] == 2'd0;
  endproperty
  assert property (group_aligned);

  // Gate spacing, pacing and lane offsets are built for two apply MACs
  if (APPLY_MACS != 2) begin : g_apply_macs
    $fatal(1, "APPLY_MACS = %0d, but gate spacing, sample pacing and lane offsets are built for 2", APPLY_MACS);
  end

endmodule
