// Top of the azimuth reconstruction filter bank: distributor, sequencer, crossbar, merge, ring and four lanes
module arf_top #(
  parameter int APPLY_MACS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [12:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  logic         core_reset_n;
  logic         ring_reset_n;

  logic         stream_enable;
  logic [15:0]  shadow_loading;
  logic [2:0]   shadow_shift;
  logic         buffer_room;
  logic         header_clear;
  logic         load_clear;
  logic         header_open;
  logic         block_close;
  logic [7:0]   close_groups;
  logic         gate_entered;
  logic         gate_written;
  logic         gate_written_last;
  logic         header_size;
  logic         block_size;
  logic         drained;

  logic [127:0] lane_data;
  logic [3:0]   smp_valid;
  logic [2:0]   smp_slot;
  logic [2:0]   smp_gate;
  logic         hdr_valid;
  logic [15:0]  block_loading;
  logic [2:0]   block_shift;

  logic         load_write;
  logic         load_sine;
  logic [10:0]  load_index;
  logic [127:0] beat_data;
  logic         cal_valid;
  logic         sine_valid;
  logic         event_early_close;
  logic         event_orphan;
  logic         event_tlast_missing;
  logic         event_load_error;
  logic         event_header_dropped;
  logic         event_dropped;

  logic         steps_done;
  logic         merge_room;
  logic         merge_reserve;
  logic         block_sent;
  logic [3:0]   solve_start;
  logic [6:0]   solve_group;
  logic         solve_entry;
  logic [3:0]   gate_start;
  logic [2:0]   gate_slot [4];
  logic [3:0]   gate_index [4];
  logic [3:0]   gate_entry;
  logic         gate_last;

  logic [31:0]  sine_data;
  logic         step_valid;
  logic [3:0]   step_index;
  logic [63:0]  cal_north;
  logic [63:0]  cal_south;

  logic [9:0]   lane_sine_addr [4];
  logic [2:0]   lane_flags [4];
  logic [3:0]   lane_out_valid;
  logic [127:0] lane_out_data [4];
  logic [3:0]   lane_out_gate [4];
  logic [8:0]   lane_out_bin [4];
  logic [3:0]   lane_out_last;

  logic [1:0]   control_req;
  logic [27:0]  control_payload;
  logic [1:0]   control_ack;
  logic         control_needed;
  logic [1:0]   status_req;
  logic [42:0]  status_payload;
  logic [1:0]   status_ack;

  // Resets
  arf_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  arf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Input side
  arf_distributor #(
    .APPLY_MACS (APPLY_MACS)
  ) u_distributor (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .stream_enable        (stream_enable),
    .shadow_loading       (shadow_loading),
    .shadow_shift         (shadow_shift),
    .buffer_room          (buffer_room),
    .header_clear         (header_clear),
    .load_clear           (load_clear),
    .block_size           (block_size),
    .drained              (drained),
    .header_open          (header_open),
    .header_size          (header_size),
    .block_close          (block_close),
    .close_groups         (close_groups),
    .gate_entered         (gate_entered),
    .gate_written         (gate_written),
    .gate_written_last    (gate_written_last),
    .lane_data            (lane_data),
    .smp_valid            (smp_valid),
    .smp_slot             (smp_slot),
    .smp_gate             (smp_gate),
    .hdr_valid            (hdr_valid),
    .block_loading        (block_loading),
    .block_shift          (block_shift),
    .load_write           (load_write),
    .load_sine            (load_sine),
    .load_index           (load_index),
    .beat_data            (beat_data),
    .cal_valid            (cal_valid),
    .sine_valid           (sine_valid),
    .event_early_close    (event_early_close),
    .event_orphan         (event_orphan),
    .event_tlast_missing  (event_tlast_missing),
    .event_load_error     (event_load_error),
    .event_header_dropped (event_header_dropped),
    .event_dropped        (event_dropped)
  );

  arf_sequencer #(
    .APPLY_MACS (APPLY_MACS)
  ) u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .header_open       (header_open),
    .header_size       (header_size),
    .block_close       (block_close),
    .close_groups      (close_groups),
    .gate_entered      (gate_entered),
    .gate_written      (gate_written),
    .gate_written_last (gate_written_last),
    .steps_done        (steps_done),
    .merge_room        (merge_room),
    .buffer_room       (buffer_room),
    .header_clear      (header_clear),
    .load_clear        (load_clear),
    .merge_reserve     (merge_reserve),
    .block_size        (block_size),
    .drained           (drained),
    .solve_start       (solve_start),
    .solve_group       (solve_group),
    .solve_entry       (solve_entry),
    .gate_start        (gate_start),
    .gate_slot         (gate_slot),
    .gate_index        (gate_index),
    .gate_entry        (gate_entry),
    .gate_last         (gate_last)
  );

  arf_crossbar u_crossbar (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .solve_start    (solve_start[0]),
    .solve_group    (solve_group),
    .lane_sine_addr (lane_sine_addr),
    .hdr_valid      (hdr_valid),
    .lane_data      (lane_data),
    .load_write     (load_write),
    .load_sine      (load_sine),
    .load_index     (load_index),
    .beat_data      (beat_data),
    .sine_data      (sine_data),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .steps_done     (steps_done),
    .cal_north      (cal_north),
    .cal_south      (cal_south)
  );

  // Lanes
  // A lane is hardened once from its own APPLY_MACS, also 2, since its netlists and views take no
  // parameter from here.
  arf_lane u_lane0 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .in_data        (lane_data),
    .smp_valid      (smp_valid[0]),
    .smp_slot       (smp_slot),
    .smp_gate       (smp_gate),
    .hdr_valid      (hdr_valid),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .sine_data      (sine_data),
    .cal_north      (cal_north),
    .cal_south      (cal_south),
    .solve_start    (solve_start[0]),
    .solve_bin      ({solve_group, 2'd0}),
    .solve_entry    (solve_entry),
    .solve_loading  (block_loading),
    .solve_shift    (block_shift),
    .gate_start     (gate_start[0]),
    .gate_slot      (gate_slot[0]),
    .gate_index     (gate_index[0]),
    .gate_entry     (gate_entry[0]),
    .gate_last      (1'b0),
    .sine_addr      (lane_sine_addr[0]),
    .flag_underflow (lane_flags[0][0]),
    .flag_solve_sat (lane_flags[0][1]),
    .flag_out_sat   (lane_flags[0][2]),
    .out_valid      (lane_out_valid[0]),
    .out_data       (lane_out_data[0]),
    .out_gate       (lane_out_gate[0]),
    .out_bin        (lane_out_bin[0]),
    .out_last       (lane_out_last[0])
  );

  arf_lane u_lane1 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .in_data        (lane_data),
    .smp_valid      (smp_valid[1]),
    .smp_slot       (smp_slot),
    .smp_gate       (smp_gate),
    .hdr_valid      (hdr_valid),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .sine_data      (sine_data),
    .cal_north      (cal_north),
    .cal_south      (cal_south),
    .solve_start    (solve_start[1]),
    .solve_bin      ({solve_group, 2'd1}),
    .solve_entry    (solve_entry),
    .solve_loading  (block_loading),
    .solve_shift    (block_shift),
    .gate_start     (gate_start[1]),
    .gate_slot      (gate_slot[1]),
    .gate_index     (gate_index[1]),
    .gate_entry     (gate_entry[1]),
    .gate_last      (1'b0),
    .sine_addr      (lane_sine_addr[1]),
    .flag_underflow (lane_flags[1][0]),
    .flag_solve_sat (lane_flags[1][1]),
    .flag_out_sat   (lane_flags[1][2]),
    .out_valid      (lane_out_valid[1]),
    .out_data       (lane_out_data[1]),
    .out_gate       (lane_out_gate[1]),
    .out_bin        (lane_out_bin[1]),
    .out_last       (lane_out_last[1])
  );

  arf_lane u_lane2 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .in_data        (lane_data),
    .smp_valid      (smp_valid[2]),
    .smp_slot       (smp_slot),
    .smp_gate       (smp_gate),
    .hdr_valid      (hdr_valid),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .sine_data      (sine_data),
    .cal_north      (cal_north),
    .cal_south      (cal_south),
    .solve_start    (solve_start[2]),
    .solve_bin      ({solve_group, 2'd2}),
    .solve_entry    (solve_entry),
    .solve_loading  (block_loading),
    .solve_shift    (block_shift),
    .gate_start     (gate_start[2]),
    .gate_slot      (gate_slot[2]),
    .gate_index     (gate_index[2]),
    .gate_entry     (gate_entry[2]),
    .gate_last      (1'b0),
    .sine_addr      (lane_sine_addr[2]),
    .flag_underflow (lane_flags[2][0]),
    .flag_solve_sat (lane_flags[2][1]),
    .flag_out_sat   (lane_flags[2][2]),
    .out_valid      (lane_out_valid[2]),
    .out_data       (lane_out_data[2]),
    .out_gate       (lane_out_gate[2]),
    .out_bin        (lane_out_bin[2]),
    .out_last       (lane_out_last[2])
  );

  arf_lane u_lane3 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .in_data        (lane_data),
    .smp_valid      (smp_valid[3]),
    .smp_slot       (smp_slot),
    .smp_gate       (smp_gate),
    .hdr_valid      (hdr_valid),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .sine_data      (sine_data),
    .cal_north      (cal_north),
    .cal_south      (cal_south),
    .solve_start    (solve_start[3]),
    .solve_bin      ({solve_group, 2'd3}),
    .solve_entry    (solve_entry),
    .solve_loading  (block_loading),
    .solve_shift    (block_shift),
    .gate_start     (gate_start[3]),
    .gate_slot      (gate_slot[3]),
    .gate_index     (gate_index[3]),
    .gate_entry     (gate_entry[3]),
    .gate_last      (gate_last),
    .sine_addr      (lane_sine_addr[3]),
    .flag_underflow (lane_flags[3][0]),
    .flag_solve_sat (lane_flags[3][1]),
    .flag_out_sat   (lane_flags[3][2]),
    .out_valid      (lane_out_valid[3]),
    .out_data       (lane_out_data[3]),
    .out_gate       (lane_out_gate[3]),
    .out_bin        (lane_out_bin[3]),
    .out_last       (lane_out_last[3])
  );

  // The top's own chains 8 to 10 are stitched after placement.
  assign scan_out[10:8] = 3'd0;

  // Output side
  arf_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_out_valid),
    .lane_data     (lane_out_data),
    .lane_gate     (lane_out_gate),
    .lane_bin      (lane_out_bin),
    .lane_last     (lane_out_last[3]),
    .reserve       (merge_reserve),
    .room          (merge_room),
    .block_sent    (block_sent),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Register ring and its crossings
  arf_control u_control (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .control_req          (control_req),
    .control_payload      (control_payload),
    .control_ack          (control_ack),
    .control_needed       (control_needed),
    .status_req           (status_req),
    .status_payload       (status_payload),
    .status_ack           (status_ack),
    .lane_flags           (lane_flags),
    .event_early_close    (event_early_close),
    .event_orphan         (event_orphan),
    .event_tlast_missing  (event_tlast_missing),
    .event_load_error     (event_load_error),
    .event_header_dropped (event_header_dropped),
    .event_dropped        (event_dropped),
    .cal_valid            (cal_valid),
    .sine_valid           (sine_valid),
    .block_sent           (block_sent),
    .stream_enable        (stream_enable),
    .shadow_loading       (shadow_loading),
    .shadow_shift         (shadow_shift)
  );

  arf_ring u_ring (
    .clk             (ring_clk),
    .rst_n           (ring_reset_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .control_req     (control_req),
    .control_payload (control_payload),
    .control_ack     (control_ack),
    .control_needed  (control_needed),
    .status_req      (status_req),
    .status_payload  (status_payload),
    .status_ack      (status_ack)
  );

  // Checks
  // control_needed is set by the core reset, so this also holds the ready low in reset.
  property ready_after_control;
    @(posedge core_clk) disable iff (!core_reset_n) s_axis_tready |-> !control_needed;
  endproperty
  assert property (ready_after_control);

endmodule
