// Four-state check of arf_top's control outputs and lane start and valid signals after reset
`timescale 1ns/1ps

module arf_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS  = 3.3;
  localparam int  RESET_CYCLES   = 12;
  localparam int  SETTLE_CYCLES  = 8;
  localparam int  DRAIN_CYCLES   = 2000;
  localparam int  MAXIMUM_BEATS  = 4096;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [127:0] s_axis_tdata;
  logic [2:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [12:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [10:0]  scan_out;

  arf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Start and valid signals at the lane boundaries, lane by lane
  wire [3:0] solve_start = {dut.u_lane3.solve_start, dut.u_lane2.solve_start, dut.u_lane1.solve_start, dut.u_lane0.solve_start};
  wire [3:0] gate_start  = {dut.u_lane3.gate_start, dut.u_lane2.gate_start, dut.u_lane1.gate_start, dut.u_lane0.gate_start};
  wire [3:0] smp_valid   = {dut.u_lane3.smp_valid, dut.u_lane2.smp_valid, dut.u_lane1.smp_valid, dut.u_lane0.smp_valid};
  wire [3:0] hdr_valid   = {dut.u_lane3.hdr_valid, dut.u_lane2.hdr_valid, dut.u_lane1.hdr_valid, dut.u_lane0.hdr_valid};
  wire [3:0] step_valid  = {dut.u_lane3.step_valid, dut.u_lane2.step_valid, dut.u_lane1.step_valid, dut.u_lane0.step_valid};
  wire [3:0] out_valid   = {dut.u_lane3.out_valid, dut.u_lane2.out_valid, dut.u_lane1.out_valid, dut.u_lane0.out_valid};

  bit checking;
  int unknown_count;
  int checked_cycles;
  int solve_starts;
  int gate_starts;
  int sample_beats;
  int headers;
  int steps;
  int lane_outputs;
  int output_beats;
  int output_lasts;

  int    unknown_cycles [string];
  real   first_unknown  [string];
  string first_phase    [string];
  real   last_unknown   [string];
  string last_phase     [string];

  task automatic unknown(input string name, input string during);
    unknown_count++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = $realtime;
      first_phase[name] = during;
    end
    unknown_cycles[name]++;
    last_unknown[name] = $realtime;
    last_phase[name] = during;
  endtask

  // Checks, read in the middle of each cycle
  string phase;

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", phase);
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", phase);
      if ($isunknown(m_axis_tlast))  unknown("m_axis_tlast", phase);
      if ($isunknown(m_axis_tuser))  unknown("m_axis_tuser", phase);
      if ($isunknown(m_axis_tuser) && m_axis_tvalid === 1'b1)
        unknown("m_axis_tuser with m_axis_tvalid high", phase);
      if ($isunknown(scan_out))      unknown("scan_out", phase);
      for (int l = 0; l < 4; l++) begin
        if ($isunknown(solve_start[l])) unknown($sformatf("u_lane%0d.solve_start", l), phase);
        if ($isunknown(gate_start[l]))  unknown($sformatf("u_lane%0d.gate_start", l), phase);
        if ($isunknown(smp_valid[l]))   unknown($sformatf("u_lane%0d.smp_valid", l), phase);
        if ($isunknown(hdr_valid[l]))   unknown($sformatf("u_lane%0d.hdr_valid", l), phase);
        if ($isunknown(step_valid[l]))  unknown($sformatf("u_lane%0d.step_valid", l), phase);
        if ($isunknown(out_valid[l]))   unknown($sformatf("u_lane%0d.out_valid", l), phase);
      end
      solve_starts += $countones(solve_start);
      gate_starts  += $countones(gate_start);
      sample_beats += $countones(smp_valid);
      headers      += $countones(hdr_valid);
      steps        += $countones(step_valid);
      lane_outputs += $countones(out_valid);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        output_beats++;
        if (m_axis_tlast === 1'b1)
          output_lasts++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid))
      unknown("ring_out_valid", phase);
  end

  // Stimulus beats: the B lines of a case, in order
  logic [2:0]   beat_kind [MAXIMUM_BEATS];
  logic         beat_last [MAXIMUM_BEATS];
  logic [127:0] beat_data [MAXIMUM_BEATS];
  int           beat_count;
  int           beat_index;
  bit           sending;

  task automatic read_beats(input string path, input int limit);
    int fd;
    string line;
    int unsigned kind;
    int unsigned last;
    logic [127:0] data;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("XCHECK FAIL: cannot open %s", path);
      $error("no stimulus");
      $finish;
    end
    beat_count = 0;
    while ($fgets(line, fd) > 0 && beat_count < limit) begin
      if (line.len() > 0 && line.getc(0) == "B") begin
        if ($sscanf(line, "B %h %h %h", kind, last, data) != 3) begin
          $display("XCHECK FAIL: unparsed line '%s'", line);
          $error("bad stimulus");
          $finish;
        end
        beat_kind[beat_count] = kind[2:0];
        beat_last[beat_count] = last[0];
        beat_data[beat_count] = data;
        beat_count++;
      end
    end
    $fclose(fd);
  endtask

  // Beats advance on each accepted transfer; the output stalls one cycle in eight.
  int unsigned cycle;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    m_axis_tready <= (cycle % 8) != 5;
    if (sending) begin
      if (!s_axis_tvalid || s_axis_tready) begin
        if (s_axis_tvalid)
          beat_index = beat_index + 1;
        if (beat_index < beat_count) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tuser  <= beat_kind[beat_index];
          s_axis_tlast  <= beat_last[beat_index];
          s_axis_tdata  <= beat_data[beat_index];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // Sequence: both resets, release, stimulus, drain
  initial begin
    string stimulus;
    int limit;
    int unsigned timeout;

    if (!$value$plusargs("stimulus=%s", stimulus))
      stimulus = "tests/cases/ring_reset/stimulus.txt";
    if (!$value$plusargs("beats=%d", limit))
      limit = MAXIMUM_BEATS;
    if (limit > MAXIMUM_BEATS)
      limit = MAXIMUM_BEATS;
    read_beats(stimulus, limit);

    checking = 1'b0;
    sending = 1'b0;
    cycle = 0;
    beat_index = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    unknown_count = 0;
    checked_cycles = 0;

    // The resets assert asynchronously, so the outputs must be known a few cycles into reset.
    repeat (4) @(posedge core_clk);
    phase = "in reset";
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    phase = "after release";

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    phase = "traffic";
    sending = 1'b1;
    timeout = 0;
    while ((beat_index < beat_count || s_axis_tvalid) && timeout < 16 * beat_count + 4000) begin
      @(posedge core_clk);
      timeout++;
    end
    if (beat_index < beat_count) begin
      $display("XCHECK FAIL: input stalled at beat %0d of %0d", beat_index, beat_count);
      unknown_count++;
    end
    sending = 1'b0;
    phase = "drain";
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    foreach (unknown_cycles[name])
      $display("UNKNOWN %s in %0d checks, first at %0.1f ns (%s), last at %0.1f ns (%s)", name, unknown_cycles[name],
               first_unknown[name], first_phase[name], last_unknown[name], last_phase[name]);
    $display("checked %0d core cycles: %0d of %0d beats sent, lane events %0d hdr_valid, %0d step_valid, %0d smp_valid, %0d solve_start, %0d gate_start, %0d out_valid; %0d output beats, %0d with TLAST",
             checked_cycles, beat_index, beat_count, headers, steps, sample_beats, solve_starts, gate_starts,
             lane_outputs, output_beats, output_lasts);

    // A stimulus that never reaches the lanes' starts and outputs checks nothing.
    if (headers == 0 || steps == 0 || sample_beats == 0 || solve_starts == 0 || gate_starts == 0 ||
        lane_outputs == 0 || output_beats == 0 || output_lasts == 0) begin
      $display("XCHECK FAIL: the stimulus did not reach every start and valid signal");
      $error("stimulus too short");
    end else if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d unknown values", unknown_count);
      $error("unknown control values");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
