// Self-checking testbench of arf_top against the reference model's cases
`timescale 1ns/1ps

module arf_tb;

  localparam real RING_PERIOD_NS  = 40.0;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  LANDING_WAIT    = 64;

  // The longest quiet gap in a flowing output is a new block's first solve, about 250
  // cycles, so 1000 quiet cycles mean the output is drained.
  localparam int  DRAIN_QUIET     = 1000;

  // The resend after a core reset needs two core edges, two ring edges (40 ns or more) and
  // two core edges again, so s_axis_tready must stay low for at least 8 cycles.
  localparam int  RESEND_MINIMUM  = 8;
  localparam real DRIVE_DELAY_NS  = 0.1;
  localparam int  BURST_WRITES    = 32;

  // clocks, resets and ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [127:0] s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [11:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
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
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  arf_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // run options
  string           test_name;
  string           cases_dir;
  int unsigned     seed;
  int unsigned     gaps;
  int unsigned     stalls;
  real             period_ns;
  int unsigned     error_limit;

  // stimulus operations
  byte unsigned    op_code[$];
  int unsigned     op_first[$];
  int unsigned     op_second[$];
  int unsigned     op_third[$];
  logic [127:0]    op_data[$];
  int unsigned     op_line[$];
  int unsigned     beats_in_stimulus;
  int unsigned     core_resets_in_stimulus;
  int unsigned     timed_cycles_in_stimulus;

  // expected output, cut into segments at each core reset
  bit              expected_last[$];
  logic [11:0]     expected_user[$];
  logic [127:0]    expected_data[$];
  int unsigned     expected_line[$];
  int unsigned     segment_start[$];
  int unsigned     segment_end[$];

  // errors
  int unsigned     errors;
  string           first_error;
  realtime         first_error_time;

  // shared between the driver and the monitors
  int unsigned     core_cycle;
  int unsigned     reset_epoch;
  int unsigned     stall_epoch;
  int unsigned     stall_request;
  int unsigned     progress_marker;
  bit              timed_wait;
  bit              disabled_expected;
  bit              ring_busy;
  bit              checks_on;
  int unsigned     release_cycle;
  int unsigned     max_cycles;

  // sink state
  int unsigned     segment;
  int unsigned     expected_index;
  int unsigned     sink_epoch;
  int unsigned     sink_stall_epoch;
  int unsigned     stall_remaining;
  int unsigned     random_stall_remaining;
  int unsigned     sink_random;
  int unsigned     beats_received;
  int unsigned     beats_skipped;
  int unsigned     data_mismatches;
  int unsigned     order_mismatches;
  logic            held_valid;
  int unsigned     held_epoch;
  logic [127:0]    held_data;
  logic [11:0]     held_user;
  logic            held_last;
  int unsigned     last_tready_cycle;
  bit              tready_seen;

  // source state
  int unsigned     source_random;
  int unsigned     beats_accepted;
  int unsigned     last_accept_cycle;
  int unsigned     first_accept_cycle;
  int unsigned     contiguous_cycles;
  int unsigned     contiguous_pairs;
  bit              previous_was_beat;
  int unsigned     beats_at_last_drain;
  int unsigned     epoch_at_last_drain;
  bit              first_after_reset;
  int unsigned     core_resets_done;
  int unsigned     ring_resets_done;
  int unsigned     ring_packets;
  bit              concluded;

  // driver's view of the last clock edge
  bit              accepted_now;
  bit              output_valid_now;
  int unsigned     cycle_now;

  // watchdog state
  int unsigned     stuck_cycles;
  int unsigned     seen_marker;
  int unsigned     seen_ring_bytes;

  function automatic int unsigned xorshift(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_time = $realtime;
    end
    if (errors <= 10)
      $display("[%t] ERROR %s", $realtime, message);
    if (errors >= error_limit)
      conclude();
  endtask

  // Case files

  function automatic string trimmed(input string line);
    int last;

    last = line.len() - 1;
    while (last >= 0 && (line.getc(last) == 8'h0A || line.getc(last) == 8'h0D ||
                         line.getc(last) == 8'h20 || line.getc(last) == 8'h09))
      last--;
    return line.substr(0, last);
  endfunction

  task automatic read_stimulus(input string path);
    int           fd;
    int           fields;
    int           line_number;
    string        line;
    int unsigned  first;
    int unsigned  second;
    int unsigned  third;
    logic [127:0] data;
    byte unsigned code;
    bit           ended;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    ended = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      line = trimmed(line);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      if (ended)
        fail($sformatf("%s line %0d: operation after E", path, line_number));
      code = line.getc(0);
      first = 0;
      second = 0;
      third = 0;
      data = '0;
      case (code)
        "B": begin
          fields = $sscanf(line, "B %h %h %h", first, second, data);
          if (fields != 3 || first > 3 || second > 1 || line.len() != 38)
            fail($sformatf("%s line %0d: bad beat '%s'", path, line_number, line));
          beats_in_stimulus++;
        end
        "W": begin
          fields = $sscanf(line, "W %h %h", first, second);
          if (fields != 2 || first > 127 || second > 16'hFFFF)
            fail($sformatf("%s line %0d: bad write '%s'", path, line_number, line));
        end
        "R": begin
          fields = $sscanf(line, "R %h %h %h", first, second, third);
          if (fields != 3 || first > 127 || second > 16'hFFFF || third > 16'hFFFF)
            fail($sformatf("%s line %0d: bad read '%s'", path, line_number, line));
        end
        "C", "X", "I", "S": begin
          fields = $sscanf(line.substr(2, line.len() - 1), "%h", first);
          if (fields != 1 || line.getc(1) != " ")
            fail($sformatf("%s line %0d: bad operation '%s'", path, line_number, line));
          if (code == "C")
            core_resets_in_stimulus++;
          timed_cycles_in_stimulus += first;
        end
        "D": begin
          if (line.len() != 1)
            fail($sformatf("%s line %0d: bad drain '%s'", path, line_number, line));
        end
        "E": begin
          if (line.len() != 1)
            fail($sformatf("%s line %0d: bad end '%s'", path, line_number, line));
          ended = 1;
        end
        default:
          fail($sformatf("%s line %0d: unknown operation '%s'", path, line_number, line));
      endcase
      op_code.push_back(code);
      op_first.push_back(first);
      op_second.push_back(second);
      op_third.push_back(third);
      op_data.push_back(data);
      op_line.push_back(line_number);
    end
    $fclose(fd);
    if (!ended)
      fail($sformatf("%s has no E", path));
  endtask

  task automatic read_expected(input string path);
    int           fd;
    int           fields;
    int           line_number;
    string        line;
    int unsigned  last;
    int unsigned  user;
    logic [127:0] data;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    segment_start.push_back(0);
    while ($fgets(line, fd) > 0) begin
      line_number++;
      line = trimmed(line);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      if (line == "K") begin
        segment_end.push_back(expected_data.size());
        segment_start.push_back(expected_data.size());
        continue;
      end
      fields = $sscanf(line, "O %h %h %h", last, user, data);
      if (line.getc(0) != "O" || fields != 3 || last > 1 || user > 12'hFFF || line.len() != 40) begin
        fail($sformatf("%s line %0d: bad output line '%s'", path, line_number, line));
        continue;
      end
      expected_last.push_back(last[0]);
      expected_user.push_back(user[11:0]);
      expected_data.push_back(data);
      expected_line.push_back(line_number);
    end
    $fclose(fd);
    segment_end.push_back(expected_data.size());
  endtask

  // Clocks

  task automatic start_clocks();
    real core_high;
    real core_low;
    real ring_phase;

    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    ring_phase = 7.3 + 6.1 * real'(seed % 5);
    fork
      forever begin
        #(core_low);
        core_clk = 1'b1;
        #(core_high);
        core_clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Output sink and comparison

  function automatic string lane_difference(input logic [127:0] expected, input logic [127:0] got);
    string lanes;

    lanes = "";
    for (int lane = 0; lane < 4; lane++)
      if (expected[32 * lane +: 32] !== got[32 * lane +: 32])
        lanes = {lanes, $sformatf(" %0d", lane)};
    return lanes;
  endfunction

  task automatic compare_beat();
    int unsigned position;

    position = expected_index - segment_start[segment];
    if (expected_index >= segment_end[segment]) begin
      fail($sformatf("run %s: extra output beat %0d of segment %0d: last %0d tuser %03x data %032x",
                     test_name, position, segment, m_axis_tlast, m_axis_tuser, m_axis_tdata));
    end else if (m_axis_tlast !== expected_last[expected_index] ||
                 m_axis_tuser !== expected_user[expected_index] ||
                 m_axis_tdata !== expected_data[expected_index]) begin
      if (m_axis_tlast !== expected_last[expected_index] || m_axis_tuser !== expected_user[expected_index])
        order_mismatches++;
      else
        data_mismatches++;
      fail($sformatf("run %s: output beat %0d of segment %0d (expected.txt line %0d): expected last %0d tuser %03x (gate %0d bin %0d) data %032x, got last %0d tuser %03x data %032x, lanes differing:%s",
                     test_name, position, segment, expected_line[expected_index],
                     expected_last[expected_index], expected_user[expected_index],
                     expected_user[expected_index][11:9], expected_user[expected_index][8:0],
                     expected_data[expected_index], m_axis_tlast, m_axis_tuser, m_axis_tdata,
                     lane_difference(expected_data[expected_index], m_axis_tdata)));
    end
    expected_index++;
    beats_received++;
  endtask

  function automatic bit random_stall();
    int unsigned draw;

    if (stalls == 0)
      return 1'b0;
    if (random_stall_remaining > 0) begin
      random_stall_remaining--;
      return 1'b1;
    end
    draw = xorshift(sink_random) % 10000;
    if (draw < 1200)
      random_stall_remaining = xorshift(sink_random) % 12;
    else if (draw < 1205)
      random_stall_remaining = 200 + xorshift(sink_random) % 1200;
    else
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (sink_epoch != reset_epoch) begin
      sink_epoch = reset_epoch;
      beats_skipped += segment_end[segment] - expected_index;
      segment++;
      expected_index = segment_start[segment];
    end

    if (checks_on) begin
      if (!core_rst_n && s_axis_tready)
        fail("s_axis_tready high while core_rst_n is low");
      if (!core_rst_n && m_axis_tvalid)
        fail("m_axis_tvalid high while core_rst_n is low");

      if (core_rst_n && s_axis_tready) begin
        if (core_cycle - release_cycle < RESEND_MINIMUM)
          fail($sformatf("s_axis_tready high %0d cycles after the core reset release, before the control resend can have landed",
                         core_cycle - release_cycle));
        if (disabled_expected)
          fail("s_axis_tready high while CONTROL.enable is 0");
        if (tready_seen && core_cycle - last_tready_cycle < 4)
          fail($sformatf("s_axis_tready high again %0d cycles after the last time", core_cycle - last_tready_cycle));
        tready_seen = 1'b1;
        last_tready_cycle = core_cycle;
      end

      if (core_rst_n && held_valid && held_epoch == reset_epoch) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid dropped before m_axis_tready");
        else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last)
          fail($sformatf("output beat changed while stalled: tuser %03x data %032x became tuser %03x data %032x",
                         held_user, held_data, m_axis_tuser, m_axis_tdata));
      end

      if (core_rst_n && m_axis_tvalid && m_axis_tready)
        compare_beat();
    end

    held_valid <= core_rst_n && m_axis_tvalid && !m_axis_tready;
    held_epoch <= reset_epoch;
    held_data <= m_axis_tdata;
    held_user <= m_axis_tuser;
    held_last <= m_axis_tlast;

    if (sink_stall_epoch != stall_epoch) begin
      sink_stall_epoch = stall_epoch;
      if (stall_request > stall_remaining)
        stall_remaining = stall_request;
    end
    if (stall_remaining > 0) begin
      stall_remaining--;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= !random_stall();
    end
  end

  // Watchdog

  always @(posedge core_clk) begin
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) ||
        progress_marker != seen_marker || u_ring.bytes_received != seen_ring_bytes ||
        stall_remaining > 0 || timed_wait)
      stuck_cycles = 0;
    else
      stuck_cycles++;
    seen_marker = progress_marker;
    seen_ring_bytes = u_ring.bytes_received;
    if (checks_on && stuck_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d core cycles at stimulus operation %0d", stuck_cycles, progress_marker));
      conclude();
    end
    if (checks_on && core_cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", max_cycles));
      conclude();
    end
  end

  // Driver

  // The driver samples the ports at the clock edge and drives a little after it:
  // procedural code outside an always block has no ordering against the design's flops
  // within one time step.
  task automatic core_sync();
    @(posedge core_clk);
    accepted_now = s_axis_tvalid && s_axis_tready && core_rst_n;
    output_valid_now = m_axis_tvalid;
    cycle_now = core_cycle;
    #(DRIVE_DELAY_NS);
  endtask

  task automatic wait_ring_idle();
    if (ring_busy) begin
      s_axis_tvalid = 1'b0;
      timed_wait = 1'b1;
      wait (!ring_busy);
      timed_wait = 1'b0;
      core_sync();
      previous_was_beat = 1'b0;
    end
  endtask

  task automatic ring_wait(input int unsigned cycles);
    timed_wait = 1'b1;
    u_ring.wait_cycles(cycles);
    timed_wait = 1'b0;
  endtask

  task automatic send_beat(input int unsigned kind, input int unsigned last, input logic [127:0] data);
    int unsigned gap;
    bit          contiguous;

    if (kind == 1)
      wait_ring_idle();
    contiguous = previous_was_beat;
    gap = 0;
    if (gaps != 0 && !first_after_reset) begin
      if (xorshift(source_random) % 100 < 20)
        gap = 1 + xorshift(source_random) % 6;
      else if (xorshift(source_random) % 1000 < 3)
        gap = 100 + xorshift(source_random) % 500;
    end
    if (gap > 0) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {4{xorshift(source_random)}};
      repeat (gap) core_sync();
      contiguous = 1'b0;
    end
    first_after_reset = 1'b0;

    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = 2'(kind);
    s_axis_tlast = last[0];
    do
      core_sync();
    while (!accepted_now);

    if (beats_accepted == 0)
      first_accept_cycle = cycle_now;
    else if (contiguous) begin
      contiguous_cycles += cycle_now - last_accept_cycle;
      contiguous_pairs++;
    end
    last_accept_cycle = cycle_now;
    beats_accepted++;
    previous_was_beat = 1'b1;
  endtask

  task automatic stop_beats();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {4{xorshift(source_random)}};
    s_axis_tuser = 2'(xorshift(source_random));
    s_axis_tlast = 1'b0;
    previous_was_beat = 1'b0;
  endtask

  // Wait until the output has been idle long enough that every beat of the stimulus so far
  // is out, or until every beat of the segment is in. With no beat accepted since the last
  // quiet drain there is nothing to wait for.
  task automatic drain();
    int unsigned quiet;

    stop_beats();
    if (beats_accepted == beats_at_last_drain && reset_epoch == epoch_at_last_drain && !m_axis_tvalid)
      return;
    quiet = 0;
    while (quiet < DRAIN_QUIET && expected_index < segment_end[segment]) begin
      core_sync();
      if (output_valid_now)
        quiet = 0;
      else
        quiet++;
    end
    beats_at_last_drain = beats_accepted;
    epoch_at_last_drain = reset_epoch;
  endtask

  task automatic reset_core(input int unsigned cycles);
    stop_beats();
    wait_ring_idle();
    #(period_ns * 0.37);
    core_rst_n = 1'b0;
    reset_epoch++;
    $display("[%t] core reset %0d asserted for %0d cycles, %0d output beats of the segment received",
             $realtime, reset_epoch, cycles, expected_index - segment_start[segment]);
    timed_wait = 1'b1;
    repeat (cycles > 0 ? cycles : 1) core_sync();
    timed_wait = 1'b0;
    core_rst_n = 1'b1;
    release_cycle = cycle_now;
    tready_seen = 1'b0;
    first_after_reset = 1'b1;
    core_resets_done++;
  endtask

  task automatic write_register(input int unsigned address, input int unsigned value);
    stop_beats();
    wait_ring_idle();
    if (address == 0 && value[0])
      disabled_expected = 1'b0;
    u_ring.write_register(7'(address), 16'(value));
    ring_packets++;
    ring_wait(LANDING_WAIT);
    if (address == 0 && !value[0])
      disabled_expected = 1'b1;
    core_sync();
  endtask

  task automatic read_register(input int unsigned address, input int unsigned value,
                               input int unsigned mask, input int unsigned line);
    drain();
    wait_ring_idle();
    ring_wait(LANDING_WAIT);
    u_ring.check_register(7'(address), 16'(value), 16'(mask),
                          $sformatf("run %s stimulus line %0d", test_name, line));
    ring_packets++;
    core_sync();
  endtask

  task automatic reset_ring(input int unsigned cycles);
    stop_beats();
    wait_ring_idle();
    disabled_expected = 1'b0;
    ring_busy = 1'b1;
    ring_resets_done++;
    fork
      automatic int unsigned hold = cycles;
      begin
        u_ring.reset_ring(hold, 13.3);
        u_ring.check_reset_values($sformatf("run %s after ring reset %0d", test_name, ring_resets_done));
        u_ring.wait_cycles(LANDING_WAIT);
        ring_busy = 1'b0;
      end
    join_none
  endtask

  task automatic run_operations();
    for (int op = 0; op < op_code.size(); op++) begin
      progress_marker = op;
      case (op_code[op])
        "B": send_beat(op_first[op], op_second[op], op_data[op]);
        "W": write_register(op_first[op], op_second[op]);
        "R": read_register(op_first[op], op_second[op], op_third[op], op_line[op]);
        "D": drain();
        "C": reset_core(op_first[op]);
        "X": reset_ring(op_first[op]);
        "I": begin
          stop_beats();
          timed_wait = 1'b1;
          repeat (op_first[op]) core_sync();
          timed_wait = 1'b0;
        end
        "S": begin
          stall_request = op_first[op];
          stall_epoch++;
        end
        "E": begin
          stop_beats();
          wait_ring_idle();
          drain();
          timed_wait = 1'b1;
          u_ring.status_write_burst(BURST_WRITES);
          ring_packets += BURST_WRITES;
          u_ring.wait_cycles(LANDING_WAIT);
          u_ring.check_register(7'h02, 16'h0400, 16'h0400,
                                $sformatf("run %s after the STATUS write burst", test_name));
          timed_wait = 1'b0;
          repeat (300) core_sync();
        end
        default: ;
      endcase
    end
  endtask

  // Result

  task automatic conclude();
    real beat_cycles;
    bit  measured;

    if (concluded)
      return;
    concluded = 1;
    if (u_ring.errors > 0 && (errors == 0 || u_ring.first_error_time < first_error_time))
      first_error = u_ring.first_error;
    errors += u_ring.errors;

    $display("run %s: %0d input beats accepted of %0d, %0d output beats received, %0d skipped at core resets, %0d expected",
             test_name, beats_accepted, beats_in_stimulus, beats_received, beats_skipped, expected_data.size());
    $display("run %s: %0d core resets, %0d ring resets, %0d ring packets from the stimulus, %0d core cycles, %0d ring cycles",
             test_name, core_resets_done, ring_resets_done, ring_packets, core_cycle, u_ring.cycle);
    if (data_mismatches + order_mismatches > 0)
      $display("run %s: %0d output beats differ in data only, %0d in tuser or tlast",
               test_name, data_mismatches, order_mismatches);
    $display("FIGURE cycles %0d", core_cycle);

    measured = test_name == "workload" && gaps == 0 && stalls == 0 && contiguous_pairs > 0;
    if (measured) begin
      beat_cycles = real'(contiguous_cycles) / real'(contiguous_pairs);
      $display("run %s: %0d back-to-back beat pairs, first beat at cycle %0d, last at cycle %0d",
               test_name, contiguous_pairs, first_accept_cycle, last_accept_cycle);
      $display("FIGURE beat_cycles %0.4f", beat_cycles);
      if (beat_cycles > 4.0)
        fail($sformatf("beat_cycles %0.4f is above 4.0", beat_cycles));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $error("run %s failed", test_name);
    end
    $finish(0);
  endtask

  task automatic finish_checks();
    if (reset_epoch != core_resets_in_stimulus)
      fail("core reset count differs from the stimulus");
    if (segment != segment_start.size() - 1)
      fail($sformatf("run %s: ended in output segment %0d of %0d", test_name, segment, segment_start.size()));
    else if (expected_index != segment_end[segment])
      fail($sformatf("run %s: only %0d of %0d output beats of the last segment arrived, first missing: tuser %03x (expected.txt line %0d)",
                     test_name, expected_index - segment_start[segment],
                     segment_end[segment] - segment_start[segment],
                     expected_user[expected_index], expected_line[expected_index]));
  endtask

  // power-on reset: a falling edge, so that the asynchronous clears act from any start state
  initial begin
    #1;
    core_rst_n = 1'b0;
  end

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    errors = 0;
    error_limit = 20;
    first_error = "";
    core_cycle = 0;
    reset_epoch = 0;
    stall_epoch = 0;
    stall_request = 0;
    progress_marker = 0;
    timed_wait = 0;
    disabled_expected = 0;
    ring_busy = 0;
    checks_on = 0;
    release_cycle = 0;
    segment = 0;
    expected_index = 0;
    sink_epoch = 0;
    sink_stall_epoch = 0;
    stall_remaining = 0;
    random_stall_remaining = 0;
    beats_received = 0;
    beats_skipped = 0;
    data_mismatches = 0;
    order_mismatches = 0;
    held_valid = 0;
    held_epoch = 0;
    held_data = '0;
    held_user = '0;
    held_last = 0;
    last_tready_cycle = 0;
    tready_seen = 0;
    beats_accepted = 0;
    last_accept_cycle = 0;
    first_accept_cycle = 0;
    contiguous_cycles = 0;
    contiguous_pairs = 0;
    previous_was_beat = 0;
    beats_at_last_drain = 0;
    epoch_at_last_drain = 0;
    first_after_reset = 0;
    core_resets_done = 0;
    ring_resets_done = 0;
    ring_packets = 0;
    concluded = 0;
    stuck_cycles = 0;
    seen_marker = 0;
    seen_ring_bytes = 0;
    beats_in_stimulus = 0;
    core_resets_in_stimulus = 0;
    timed_cycles_in_stimulus = 0;
    max_cycles = 32'hFFFF_FFFF;
    $timeformat(-9, 1, " ns", 12);

    run_test();
  end

  task automatic run_test();
    // options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=<name>");
      conclude();
      return;
    end
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("gaps=%d", gaps))
      gaps = 0;
    if (!$value$plusargs("stalls=%d", stalls))
      stalls = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 20;
    source_random = seed * 32'h2C1B_3C6D + 32'h0000_3A5F;
    sink_random = seed * 32'h297A_2D39 + 32'h0000_91E7;
    u_ring.seed(seed);
    u_ring.gaps = gaps != 0;
    $display("run %s: seed %0d, gaps %0d, stalls %0d, core period %0.3f ns, ring period %0.1f ns",
             test_name, seed, gaps, stalls, period_ns, RING_PERIOD_NS);

    // cases
    read_stimulus({cases_dir, "/", test_name, "/stimulus.txt"});
    read_expected({cases_dir, "/", test_name, "/expected.txt"});
    if (errors == 0 && segment_start.size() != core_resets_in_stimulus + 1)
      fail($sformatf("expected.txt has %0d segment breaks for %0d core resets in the stimulus",
                     segment_start.size() - 1, core_resets_in_stimulus));
    if (errors > 0) begin
      conclude();
      return;
    end
    max_cycles = 100000 + 20 * beats_in_stimulus + 4 * timed_cycles_in_stimulus +
                 4000 * (op_code.size() - beats_in_stimulus);
    $display("run %s: %0d operations, %0d input beats, %0d expected output beats in %0d segments",
             test_name, op_code.size(), beats_in_stimulus, expected_data.size(), segment_start.size());

    start_clocks();

    // power-on: ring first, then the core with a beat in its first cycle
    repeat (2) core_sync();
    checks_on = 1;
    u_ring.idle(3);
    u_ring.release_reset();
    u_ring.check_reset_values($sformatf("run %s after power-on", test_name));
    u_ring.check_status_reset_values($sformatf("run %s with the core in reset", test_name));
    u_ring.check_other_nodes();
    core_sync();
    core_rst_n = 1'b1;
    release_cycle = cycle_now;
    first_after_reset = 1'b1;

    run_operations();
    finish_checks();
    conclude();
  endtask

endmodule
