// Input distributor of the filter bank.
// We take at most one beat every 4 cycles into the input register and handle it there by kind:
// samples go to lane p mod 4 over the shared lane bus, a header opens a block and is broadcast,
// and load beats become table writes in the crossbar. A beat that must wait stays in the register
// with s_axis_tready low, and a block that closes early is first padded with zero samples.
module arf_distributor (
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

  output logic         header_open,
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
  localparam logic [11:0] LAST_SAMPLE = 12'd4095;
  localparam logic [11:0] LAST_CAL_BEAT = 12'd2047;
  localparam logic [11:0] LAST_SINE_BEAT = 12'd63;

  logic         tready_q;
  logic [1:0]   pace;
  logic         accept;
  logic         in_valid;
  logic         in_valid_next;
  logic [127:0] in_data;
  logic [1:0]   in_kind;
  logic         in_last;
  logic         input_clk;

  logic [1:0]   gap;
  logic         gap_free;
  logic         block_open;
  logic         padding;
  logic [11:0]  position;
  logic [2:0]   bin_slot;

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
  logic         orphan;
  logic         pad_send;
  logic         send;
  logic         group_end;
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

  // Input register
  assign accept = tready_q && s_axis_tvalid;

  arf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= s_axis_tdata;
    in_kind <= s_axis_tuser[1:0];
    in_last <= s_axis_tlast;
  end

  assign beat_data = in_data;

  // Beat handling
  assign gap_free = gap == 2'd0;
  assign loading = cal_loading || sine_loading;
  assign load_same_kind = (cal_loading && in_kind == KIND_CAL) || (sine_loading && in_kind == KIND_SINE);
  assign group_end = position[4:0] == 5'd31;

  assign pad_send = padding && gap_free && buffer_room;
  assign handle = in_valid && !padding;
  assign close_on_beat = handle && block_open && in_kind != KIND_SAMPLE;
  assign cut_load = handle && loading && !load_same_kind;
  assign step = handle && !close_on_beat && !cut_load;

  assign sample_beat = step && in_kind == KIND_SAMPLE;
  assign sample_send = sample_beat && block_open && gap_free && buffer_room;
  assign orphan = sample_beat && !block_open;
  assign sample_last = position == LAST_SAMPLE;
  assign sample_close = sample_send && (sample_last || in_last);
  assign sample_early = sample_send && in_last && !sample_last;

  assign header_beat = step && in_kind == KIND_HEADER;
  assign header_drop = header_beat && !(cal_valid && sine_valid);
  assign header_take = header_beat && cal_valid && sine_valid && header_clear && gap_free;

  assign load_beat = step && in_kind[1];
  assign load_overrun = in_kind == KIND_SINE ? load_count[11:6] != 6'd0 : load_count[11];
  assign load_continue = load_beat && load_same_kind && !load_overrun && gap_free;
  assign load_drop = load_beat && load_same_kind && load_overrun;
  assign load_start = load_beat && !loading && load_clear && gap_free;
  assign load_end = (load_continue || load_drop || load_start) && in_last;
  assign load_at_last = load_continue && load_count == (in_kind == KIND_SINE ? LAST_SINE_BEAT : LAST_CAL_BEAT);

  assign send = sample_send || pad_send;
  assign consume = sample_send || orphan || header_drop || header_take || load_continue || load_drop || load_start;

  // Sequencer and crossbar requests
  assign header_open = header_take;
  assign block_close = close_on_beat || sample_close;

  always_comb begin
    if (close_on_beat) begin
      close_groups = {1'b0, position[11:5]} + {7'd0, position[4:0] != 5'd0};
    end else begin
      close_groups = {1'b0, position[11:5]} + 8'd1;
    end
  end

  assign gate_entered = send && position[1:0] == 2'd0;
  assign gate_written = send && position[1:0] == 2'd3;
  assign gate_written_last = (sample_close || pad_send) && group_end;

  assign load_write = load_continue || load_start;
  assign load_sine = in_kind == KIND_SINE;
  assign load_index = load_start ? 11'd0 : load_count[10:0];

  // Status events
  assign event_early_close = close_on_beat || sample_early;
  assign event_orphan = orphan;
  assign event_tlast_missing = sample_send && sample_last && !in_last;
  assign event_load_error = cut_load || load_drop || (load_end && !load_at_last);
  assign event_header_dropped = header_drop;
  assign event_dropped = orphan || header_drop || load_drop;

  // Ready pacing
  // Ready is raised one cycle in four at most, and only when the input register will be empty.
  assign in_valid_next = accept || (in_valid && !consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      pace <= 2'd0;
      in_valid <= 1'b0;
    end else begin
      tready_q <= stream_enable && pace == 2'd0 && !tready_q && !in_valid_next;
      if (tready_q) begin
        pace <= 2'd2;
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      in_valid <= in_valid_next;
    end
  end

  assign s_axis_tready = tready_q;

  // Block position and padding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 2'd0;
      block_open <= 1'b0;
      padding <= 1'b0;
      position <= 12'd0;
      bin_slot <= 3'd0;
    end else begin
      if (send || header_take || load_write) begin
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
        padding <= position[4:0] != 5'd0;
      end else if (sample_early) begin
        padding <= !group_end;
      end else if (pad_send && group_end) begin
        padding <= 1'b0;
      end

      if (header_take) begin
        position <= 12'd0;
      end else if (send) begin
        position <= position + 12'd1;
      end

      if (send && group_end) begin
        bin_slot <= bin_slot + 3'd1;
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
      lane_data <= in_data;
    end
    smp_slot <= bin_slot;
    smp_gate <= position[4:2];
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
  property ready_paced;
    @(posedge clk) disable iff (!rst_n) tready_q |-> !$past(tready_q, 1) && !$past(tready_q, 2) && !$past(tready_q, 3);
  endproperty
  assert property (ready_paced);

  property one_action;
    @(posedge clk) disable iff (!rst_n) (32'(send) + 32'(header_take) + 32'(load_write)) <= 1;
  endproperty
  assert property (one_action);

  property open_exclusive;
    @(posedge clk) disable iff (!rst_n) !(block_open && loading);
  endproperty
  assert property (open_exclusive);

endmodule
