// Self-checking testbench of arf_top against the reference model's cases
`timescale 1ns/1ps

module arf_tb;

  localparam real RING_PERIOD_NS  = 40.0;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  LANDING_WAIT    = 64;

  // The longest quiet gap in a flowing output is a new block's first solve, about 250
  // cycles, so 1000 quiet cycles mean the output is drained.
  localparam int  DRAIN_QUIET     = 1000;

  // After a core reset release s_axis_tready waits for a control transfer that the ring launched after
  // the release. The core leaves reset two edges after core_rst_n rises, waits three more edges before
  // it judges a request, and applies a transfer 17 cycles after taking it, so tready can't rise within
  // 22 core cycles of the release.
  localparam int  RESEND_MINIMUM  = 22;

  // The interface specification has s_axis_tready rise within 61 core cycles of the release of
  // core_rst_n with the ring out of reset, also when a control transfer was in flight at the reset.
  // We count the core edges after core_rst_n rises, so tready must be set by the 61st of them.
  localparam int  LANDING_BOUND   = 61;
  localparam real DRIVE_DELAY_NS  = 0.1;
  localparam int  BURST_WRITES    = 32;
  localparam int  PAIRS_MINIMUM   = 2;

  // The specification has a control write take effect in the core within 11 ring cycles of its
  // fourth byte, with one transfer in flight ahead of it. Later writes join the one pending, so no
  // write finds more. Enable and the clear mask apply by then, and lambda and the output shift are
  // in the shadow. We count from the ring edge that takes the fourth byte. Enable shows at the ports
  // only in s_axis_tready, so writes that change CONTROL.enable are timed to the core edge that
  // changes tready.
  localparam int  EFFECT_BOUND    = 11;

  // The enable state is judged 20 ring cycles after the last reset release, past the landing after a
  // core reset (61 core cycles, 11.7 ring cycles) and the ring's resend after its own.
  localparam int  ENABLE_SETTLE   = 20;

  // Samples of a block leave the 2-entry input FIFO at most one every 2 cycles (16 gates) or
  // 4 cycles (8 gates), so any 8 samples of one block span at least 5 of those intervals; the
  // other 3 allow for the FIFO and its output register.
  localparam int  RATE_WINDOW     = 8;
  localparam int  RATE_SLACK      = 3;

  // A header that changes the block size waits until the lanes have drained. With the output
  // flowing, the old blocks' last beat leaves the merge a few cycles after the lanes, so only
  // the beat behind the header in the FIFO and a few samples may be taken before it.
  localparam int  CHANGE_BEATS    = 4;
  localparam int  CHANGE_CALM     = 64;

  // The same wait judged with or without a stall. The second beat after such a header can enter
  // only once the header has left the input FIFO, by which time the old blocks' last beat has left
  // lane 3. Ahead of it the merge holds at most 13 beats (14 credits less its own), and it reaches
  // m_axis 2 cycles after the capture flop, so it must leave within 16 cycles of moving output.
  // Only cycles with m_axis_tready high are counted, so a stall adds its own length and nothing else.
  // Every other such header in header_pairs gets a stall of CHANGE_STALL cycles.
  localparam int  CHANGE_MOVING   = 16;
  localparam int  CHANGE_STALL    = 300;

  // Gate starts 8 cycles apart put four output beats into 8 cycles. In an 8-gate block that is
  // twice the input rate, so it shows a backlog of gates being worked off.
  localparam int  GATE_SPACING    = 8;

  // DROPPED is read again and again while a long run of orphans is taken. A read may show a
  // snapshot up to 16 ring cycles old, so its value must lie between the drops accepted that
  // long before the read started and the drops accepted by its end. A torn read crosses a byte
  // boundary and lands far outside that window.
  localparam int  POLL_MINIMUM    = 256;
  localparam int  SNAPSHOT_AGE    = 16;
  localparam int  DROP_HISTORY    = 32;
  localparam int  POLL_CROSSINGS  = 16;

  // At the end of the core_reset runs STATUS, BLOCKS and DROPPED are read once across each of a
  // series of core resets held 4 ring cycles. The interface specification has them read the last
  // snapshot from before the reset until the first one after the release, at most 10 ring cycles
  // after it. A read takes its value as its low byte passes, so we count from the rise of core_rst_n
  // to the ring edge that takes the low byte, and the old value read more than 10 ring cycles after
  // the release fails. The core takes no snapshot for 31 core cycles after its release, so the old
  // value can last about 6 ring cycles at the least. The release therefore comes from 13 ring cycles
  // down to 2 before the low byte. Before each reset 257 orphans set a value with both bytes nonzero
  // where the register allows it (BLOCKS stays 0, since no block can pass with the tables invalid).
  localparam int  SWEEP_OFFSETS   = 12;
  localparam int  SWEEP_LEAD      = 10;
  localparam int  SWEEP_LATEST    = 10;
  localparam int  SWEEP_HOLD      = 4;
  localparam int  SWEEP_ORPHANS   = 257;
  localparam int  SWEEP_SETTLE    = SNAPSHOT_AGE + 4;

  // At the end of the ring_reset runs STATUS, BLOCKS and DROPPED are read once after each of a
  // series of ring reset pulses. The specification has them read 0 after a ring reset until the
  // first snapshot after the release, at most 12 ring cycles later. We count from the rise of
  // ring_rst_n to the ring edge that takes the read's low byte, and 0 read more than 12 ring cycles
  // after the release fails. The low byte comes 5 to 18 ring cycles after the release, the earliest
  // that a packet sent after the node's own release allows, and the core holds a value with every
  // register nonzero.
  localparam int  RING_SWEEP_FIRST  = 5;
  localparam int  RING_SWEEP_LAST   = 18;
  localparam int  RING_SWEEP_LATEST = 12;
  localparam int  RING_SWEEP_DROPS  = 3;

  // Then DROPPED is read after ring resets held 24 ring cycles while orphans are taken. The core's
  // request from before the reset holds a snapshot as old as the reset, so a read may show 0 or a
  // snapshot at most 16 ring cycles old, never that one.
  localparam int  RING_LONG_HOLD    = 24;
  localparam int  RING_LONG_PROBES  = 8;

  // clocks, resets and ports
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
  logic [12:0]     expected_user[$];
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
  int unsigned     released;
  int unsigned     max_cycles;

  // control landing after a core reset
  bit              landing_watch;
  int unsigned     landings_timed;
  int unsigned     landing_longest;
  int unsigned     landing_shortest;

  // sink state
  int unsigned     segment;
  int unsigned     expected_index;
  int unsigned     sink_epoch;
  int unsigned     sink_stall_epoch;
  int unsigned     stall_remaining;
  int unsigned     random_stall_remaining;
  int unsigned     stutter_release;
  bit              stutter_pending;
  int unsigned     stutters;
  int unsigned     sink_random;
  int unsigned     beats_received;
  int unsigned     beats_skipped;
  int unsigned     data_mismatches;
  int unsigned     order_mismatches;
  logic            held_valid;
  int unsigned     held_epoch;
  logic [127:0]    held_data;
  logic [12:0]     held_user;
  logic            held_last;
  int unsigned     last_stall_cycle;
  int unsigned     output_cycle[4];
  int unsigned     backlog_beats;

  // source state
  int unsigned     source_random;
  int unsigned     beats_accepted;
  int unsigned     last_accept_cycle;
  int unsigned     block_cycles;
  int unsigned     block_pairs;
  int unsigned     block_first_cycle;
  int unsigned     block_last_cycle;
  bit              stretch_ended;
  bit              previous_was_beat;
  int unsigned     previous_kind;
  int unsigned     header_header_pairs;
  int unsigned     header_load_pairs;
  int unsigned     beats_at_last_drain;
  int unsigned     epoch_at_last_drain;
  bit              first_after_reset;
  int unsigned     core_resets_done;
  int unsigned     ring_resets_done;
  int unsigned     ring_packets;
  bit              concluded;

  // framing of the accepted beats, from the stream rules
  bit              cal_valid;
  bit              sine_valid;
  int unsigned     load_kind;
  int unsigned     load_index;
  bit              block_open;
  bit              block_large;
  int unsigned     block_samples;
  int unsigned     size_taken;
  int unsigned     framed_outputs;
  int unsigned     blocks_of_8;
  int unsigned     blocks_of_16;
  int unsigned     sample_cycle[RATE_WINDOW];
  int unsigned     dropped_beats;

  // DROPPED poll
  int unsigned     ring_cycle;
  int unsigned     drop_history[DROP_HISTORY];
  bit              polling;
  int unsigned     poll_reads;
  int unsigned     poll_crossings;
  int unsigned     poll_lag;
  int unsigned     poll_random;

  // torn-read sweep
  int unsigned     sweep_reads;
  int unsigned     sweep_old[6];
  int unsigned     sweep_new[6];
  realtime         sweep_release_time;
  real             sweep_old_longest;
  real             sweep_new_shortest;
  int unsigned     ring_sweep_zero[6];
  int unsigned     ring_sweep_core[6];
  real             ring_sweep_zero_longest;
  real             ring_sweep_core_shortest;
  int unsigned     ring_long_reads;
  bit              streaming;
  bit              streaming_ended;

  // block-size change under watch
  bit              change_watch;
  int unsigned     change_cycle;
  int unsigned     change_end;
  int unsigned     change_beats;
  int unsigned     size_changes_up;
  int unsigned     size_changes_down;
  int unsigned     size_changes_checked;
  bit              change_taken;
  bit              change_stalled;
  int unsigned     change_moved;
  int unsigned     change_moved_longest;
  int unsigned     size_changes_moved;
  int unsigned     size_changes_stalled;

  // control as the ring holds it, and writes timed from their fourth byte
  bit              ring_enable;
  int unsigned     effect_state;
  bit              effect_enable;
  int unsigned     effect_packet;
  realtime         effect_start;
  int unsigned     effects_timed;
  real             effect_longest;
  real             effect_latency;
  realtime         last_release;

  // enable state against the registers read over the ring
  bit              enable_check;
  bit              enable_check_value;
  bit              enable_check_failed;
  bit              refused_offer;
  int unsigned     enable_checks;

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

  function automatic int unsigned current_line();
    return progress_marker < op_line.size() ? op_line[progress_marker] : 0;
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
          if (fields != 3 || first > 7 || second > 1 || line.len() != 38)
            fail($sformatf("%s line %0d: bad beat '%s'", path, line_number, line));
          beats_in_stimulus++;
        end
        "N": begin
          fields = $sscanf(line, "N %h %h %h %h", third, first, second, data);
          if (fields != 4 || third == 0 || first > 7 || second > 1 || line.len() < 40 ||
              line.getc(line.len() - 33) != " ")
            fail($sformatf("%s line %0d: bad repeated beat '%s'", path, line_number, line));
          beats_in_stimulus += third;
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
        "Q": begin
          fields = $sscanf(line, "Q %h %h %h %h", first, second, third, data);
          if (fields != 4 || first > 127 || second > 16'hFFFF || third > 16'hFFFF || data > 16'hFFFF)
            fail($sformatf("%s line %0d: bad read at once '%s'", path, line_number, line));
        end
        "A": begin
          fields = $sscanf(line, "A %h %h %h", first, second, third);
          if (fields != 3 || first > 127 || second > 16'hFFFF || third > 15)
            fail($sformatf("%s line %0d: bad write at once '%s'", path, line_number, line));
        end
        "M": begin
          fields = $sscanf(line, "M %h %h %h", first, second, third);
          if (fields != 3 || first > 127 || second > 16'hFFFF || third > 16'hFFFF)
            fail($sformatf("%s line %0d: bad read now '%s'", path, line_number, line));
        end
        "G": begin
          fields = $sscanf(line, "G %h %h", first, second);
          if (fields != 2 || first > 16'hFFFF || second > 16'hFFFF)
            fail($sformatf("%s line %0d: bad enable check '%s'", path, line_number, line));
        end
        "P": begin
          fields = $sscanf(line, "P %h %h %h", first, second, third);
          if (fields != 3 || first > 1)
            fail($sformatf("%s line %0d: bad reset pulse '%s'", path, line_number, line));
          if (first == 0)
            core_resets_in_stimulus++;
        end
        "U": begin
          fields = $sscanf(line, "U %h %h", first, second);
          if (fields != 2 || first > 1)
            fail($sformatf("%s line %0d: bad reset release '%s'", path, line_number, line));
        end
        "J": begin
          fields = $sscanf(line, "J %h", first);
          if (fields != 1 || first == 0)
            fail($sformatf("%s line %0d: bad wait after a write '%s'", path, line_number, line));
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
      if (line.getc(0) != "O" || fields != 3 || last > 1 || user > 13'h1FFF || line.len() != 41) begin
        fail($sformatf("%s line %0d: bad output line '%s'", path, line_number, line));
        continue;
      end
      expected_last.push_back(last[0]);
      expected_user.push_back(user[12:0]);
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

  // drops accepted, one entry a ring cycle
  always @(posedge ring_clk) begin
    drop_history[ring_cycle % DROP_HISTORY] = dropped_beats;
    ring_cycle++;
  end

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
      fail($sformatf("run %s: extra output beat %0d of segment %0d: last %0d tuser %04x data %032x",
                     test_name, position, segment, m_axis_tlast, m_axis_tuser, m_axis_tdata));
    end else if (m_axis_tlast !== expected_last[expected_index] ||
                 m_axis_tuser !== expected_user[expected_index] ||
                 m_axis_tdata !== expected_data[expected_index]) begin
      if (m_axis_tlast !== expected_last[expected_index] || m_axis_tuser !== expected_user[expected_index])
        order_mismatches++;
      else
        data_mismatches++;
      fail($sformatf("run %s: output beat %0d of segment %0d (expected.txt line %0d): expected last %0d tuser %04x (gate %0d bin %0d) data %032x, got last %0d tuser %04x data %032x, lanes differing:%s",
                     test_name, position, segment, expected_line[expected_index],
                     expected_last[expected_index], expected_user[expected_index],
                     expected_user[expected_index][12:9], expected_user[expected_index][8:0],
                     expected_data[expected_index], m_axis_tlast, m_axis_tuser, m_axis_tdata,
                     lane_difference(expected_data[expected_index], m_axis_tdata)));
    end
    expected_index++;
    beats_received++;

    if (beats_received > 4 && core_cycle - output_cycle[beats_received % 4] <= GATE_SPACING)
      backlog_beats++;
    output_cycle[beats_received % 4] = core_cycle;

    if (change_watch && expected_index == change_end) begin
      change_watch = 1'b0;
      if (change_taken) begin
        size_changes_moved++;
        if (change_stalled)
          size_changes_stalled++;
        if (change_moved > change_moved_longest)
          change_moved_longest = change_moved;
        if (change_moved > CHANGE_MOVING)
          fail($sformatf("run %s: the last output beat before a block size change left %0d cycles of moving output after the header had left the input FIFO, more than %0d%s",
                         test_name, change_moved, CHANGE_MOVING, change_stalled ? " (output stalled in between)" : ""));
      end
      if (core_cycle - last_stall_cycle > core_cycle - change_cycle + CHANGE_CALM) begin
        size_changes_checked++;
        if (change_beats > CHANGE_BEATS)
          fail($sformatf("run %s: %0d beats were taken after a header that changes the block size and before the last output beat of the earlier blocks",
                         test_name, change_beats));
      end
    end
  endtask

  // A long stall ends in a stutter: 1 to 3 beats leave and the output stalls again. The lanes
  // have gates waiting by then, so the freed credits start one more gate into a merge FIFO that
  // is already nearly full, and it fills to its last entry.
  function automatic bit random_stall();
    int unsigned draw;

    if (stalls == 0)
      return 1'b0;
    if (random_stall_remaining > 0) begin
      random_stall_remaining--;
      return 1'b1;
    end
    if (stutter_release > 0) begin
      stutter_release--;
      if (stutter_release == 0)
        random_stall_remaining = 40 + xorshift(sink_random) % 60;
      return 1'b0;
    end
    if (stutter_pending) begin
      stutter_pending = 1'b0;
      stutter_release = 1 + xorshift(sink_random) % 3;
      stutters++;
      return random_stall();
    end
    draw = xorshift(sink_random) % 10000;
    if (draw < 1200) begin
      random_stall_remaining = xorshift(sink_random) % 12;
    end else if (draw < 1205) begin
      random_stall_remaining = 200 + xorshift(sink_random) % 1200;
      stutter_pending = 1'b1;
    end else begin
      return 1'b0;
    end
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

      // tready as sampled here was set by the edges after the release up to the one before this
      released = core_cycle - release_cycle - 1;
      if (core_rst_n && s_axis_tready) begin
        if (released < RESEND_MINIMUM)
          fail($sformatf("s_axis_tready high %0d cycles after the core reset release, before the control resend can have landed",
                         released));
        if (disabled_expected)
          fail($sformatf("s_axis_tready high while CONTROL.enable is 0, at stimulus line %0d", current_line()));
      end

      // A CONTROL write that changes enable, from its fourth byte to the change of s_axis_tready.
      // Judged only if tready showed the old state at the first edge after that byte.
      if (effect_state == 1 && u_ring.packets_sent >= effect_packet && $realtime > u_ring.fourth_byte_edge) begin
        effect_start = u_ring.fourth_byte_edge;
        effect_state = core_rst_n && s_axis_tready != effect_enable ? 2 : 3;
      end
      if (effect_state == 2 && core_rst_n && s_axis_tready == effect_enable) begin
        effect_state = 0;
        effect_latency = ($realtime - period_ns - effect_start) / RING_PERIOD_NS;
        effects_timed++;
        if (effect_latency > effect_longest)
          effect_longest = effect_latency;
        disabled_expected = !effect_enable;
      end else if (effect_state >= 2 && $realtime - effect_start > EFFECT_BOUND * RING_PERIOD_NS) begin
        if (effect_state == 2)
          fail($sformatf("run %s: s_axis_tready still %s %0d ring cycles after the fourth byte of a CONTROL write with enable %0d, at stimulus line %0d",
                         test_name, effect_enable ? "low" : "high", EFFECT_BOUND, effect_enable, current_line()));
        effect_state = 0;
        disabled_expected = !effect_enable;
      end

      if (enable_check && core_rst_n && s_axis_tready !== enable_check_value && !enable_check_failed) begin
        enable_check_failed = 1'b1;
        fail($sformatf("run %s: s_axis_tready %b while CONTROL reads enable %0d, %0.1f ring cycles after the last reset release, at stimulus line %0d",
                       test_name, s_axis_tready, enable_check_value, ($realtime - last_release) / RING_PERIOD_NS, current_line()));
      end
      if (refused_offer && core_rst_n && s_axis_tvalid && s_axis_tready)
        fail($sformatf("run %s: an input beat was taken %0d cycles after a core reset release while CONTROL.enable is 0, at stimulus line %0d",
                       test_name, released, current_line()));

      if (!core_rst_n || disabled_expected) begin
        landing_watch = 1'b0;
      end else if (landing_watch && s_axis_tready) begin
        landing_watch = 1'b0;
        landings_timed++;
        if (released > landing_longest)
          landing_longest = released;
        if (released < landing_shortest)
          landing_shortest = released;
      end else if (landing_watch && released >= LANDING_BOUND) begin
        landing_watch = 1'b0;
        fail($sformatf("s_axis_tready still low %0d cycles after the core reset release, past the control resend's bound of %0d cycles, at stimulus line %0d",
                       released, LANDING_BOUND, current_line()));
      end

      if (core_rst_n && held_valid && held_epoch == reset_epoch) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid dropped before m_axis_tready");
        else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last)
          fail($sformatf("output beat changed while stalled: tuser %04x data %032x became tuser %04x data %032x",
                         held_user, held_data, m_axis_tuser, m_axis_tdata));
      end

      if (core_rst_n && change_watch) begin
        if (!m_axis_tready)
          change_stalled = 1'b1;
        else if (change_taken)
          change_moved++;
      end

      if (core_rst_n && m_axis_tvalid && m_axis_tready)
        compare_beat();
    end

    if (!m_axis_tready)
      last_stall_cycle = core_cycle;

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

  // Called at the core reset release
  task automatic watch_landing();
    landing_watch = 1'b1;
  endtask

  // Framing of the accepted beats

  function automatic int unsigned group_beats();
    return block_large ? 64 : 32;
  endfunction

  function automatic void close_block();
    int unsigned group;

    group = group_beats();
    framed_outputs += (block_samples + group - 1) / group * group;
    block_open = 1'b0;
  endfunction

  function automatic void count_drop();
    if (dropped_beats < 16'hFFFF)
      dropped_beats++;
  endfunction

  function automatic void end_load(input bit valid);
    if (load_kind == 2)
      cal_valid = valid;
    else
      sine_valid = valid;
    load_kind = 0;
  endfunction

  // Every sample of an open block is held to its block's lane rate, and a header that changes
  // the block size is watched until the earlier blocks' output is out.
  task automatic frame_beat(input int unsigned user, input int unsigned last);
    int unsigned kind;
    int unsigned interval;
    int unsigned span;
    bit          sixteen_gates;

    kind = user % 4;
    if (load_kind != 0 && kind != load_kind)
      end_load(1'b0);
    if (block_open && kind != 0)
      close_block();

    case (kind)
      0: begin
        if (block_open) begin
          interval = block_large ? 2 : 4;
          if (block_samples >= RATE_WINDOW) begin
            span = cycle_now - sample_cycle[block_samples % RATE_WINDOW];
            if (span < (RATE_WINDOW - RATE_SLACK) * interval)
              fail($sformatf("run %s: %0d samples of a %0d-gate block taken in %0d cycles",
                             test_name, RATE_WINDOW + 1, block_large ? 16 : 8, span));
          end
          sample_cycle[block_samples % RATE_WINDOW] = cycle_now;
          block_samples++;
          if (last[0] || block_samples == 128 * group_beats())
            close_block();
        end else begin
          count_drop();
        end
      end
      1: begin
        if (cal_valid && sine_valid) begin
          sixteen_gates = user[2];
          if (size_taken != 0 && size_taken != (sixteen_gates ? 16 : 8)) begin
            if (sixteen_gates)
              size_changes_up++;
            else
              size_changes_down++;
            if (framed_outputs > expected_index) begin
              change_watch = 1'b1;
              change_cycle = cycle_now;
              change_end = framed_outputs;
              change_beats = 0;
              change_taken = 1'b0;
              change_stalled = 1'b0;
              change_moved = 0;
              if (test_name == "header_pairs" && (size_changes_up + size_changes_down) % 2 == 0) begin
                stall_request = CHANGE_STALL;
                stall_epoch++;
              end
            end
          end
          size_taken = sixteen_gates ? 16 : 8;
          if (sixteen_gates)
            blocks_of_16++;
          else
            blocks_of_8++;
          block_open = 1'b1;
          block_large = sixteen_gates;
          block_samples = 0;
        end else begin
          count_drop();
        end
      end
      default: begin
        if (load_kind == 0) begin
          load_kind = kind;
          load_index = 0;
          if (kind == 2)
            cal_valid = 1'b0;
          else
            sine_valid = 1'b0;
        end
        if (load_index > (kind == 2 ? 2047 : 63))
          count_drop();
        if (last[0])
          end_load(load_index == (kind == 2 ? 2047 : 63));
        else
          load_index++;
      end
    endcase
  endtask

  // A core reset keeps the open group's whole gates that were in before it.
  task automatic frame_core_reset();
    if (block_open) begin
      framed_outputs += block_samples / group_beats() * group_beats() + block_samples % group_beats() / 4 * 4;
      block_open = 1'b0;
    end
    check_framing(core_resets_done);
    framed_outputs = segment_start[core_resets_done + 1];
    cal_valid = 1'b0;
    sine_valid = 1'b0;
    load_kind = 0;
    size_taken = 0;
    change_watch = 1'b0;
    dropped_beats = 0;
    foreach (drop_history[entry])
      drop_history[entry] = 0;
  endtask

  task automatic check_framing(input int unsigned segment_number);
    if (framed_outputs != segment_end[segment_number])
      fail($sformatf("run %s: the stream rules give %0d output beats in segment %0d, expected.txt has %0d",
                     test_name, framed_outputs - segment_start[segment_number], segment_number,
                     segment_end[segment_number] - segment_start[segment_number]));
  endtask

  task automatic send_beat(input int unsigned user, input int unsigned last, input logic [127:0] data);
    int unsigned gap;
    bit          contiguous;
    bit          in_block;

    if (user % 4 == 1)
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
    s_axis_tuser = 3'(user);
    s_axis_tlast = last[0];
    do
      core_sync();
    while (!accepted_now);

    // throughput over the first stretch of back-to-back beats of range blocks
    in_block = user % 4 < 2;
    if (contiguous && in_block && previous_kind < 2 && !stretch_ended) begin
      if (block_pairs == 0)
        block_first_cycle = last_accept_cycle;
      block_cycles += cycle_now - last_accept_cycle;
      block_pairs++;
      block_last_cycle = cycle_now;
    end else if (block_pairs > 0) begin
      stretch_ended = 1'b1;
    end

    // header followed by a beat in the next cycle
    if (contiguous && previous_kind == 1 && cycle_now - last_accept_cycle == 1) begin
      if (user % 4 == 1)
        header_header_pairs++;
      else if (user % 4 != 0)
        header_load_pairs++;
    end

    if (change_watch) begin
      change_beats++;
      if (change_beats == 2)
        change_taken = 1'b1;
    end
    frame_beat(user, last);

    last_accept_cycle = cycle_now;
    beats_accepted++;
    previous_was_beat = 1'b1;
    previous_kind = user % 4;
  endtask

  // A refused beat is withdrawn untaken, which a real source could not do. The design keeps nothing
  // of an offered beat, since s_axis_tready never waits for s_axis_tvalid.
  task automatic stop_beats();
    refused_offer = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {4{xorshift(source_random)}};
    s_axis_tuser = 3'(xorshift(source_random));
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

  // With a beat to follow, a ring packet starts in the first ring cycle after the release
  // while the beat is offered in the first core cycle, so both ports are reached at once.
  task automatic reset_core(input int unsigned cycles, input bit ring_access);
    stop_beats();
    wait_ring_idle();
    #(period_ns * 0.37);
    assert_core_reset();
    $display("[%t] core reset %0d asserted for %0d cycles, %0d output beats of the segment received",
             $realtime, reset_epoch, cycles, expected_index - segment_start[segment]);
    timed_wait = 1'b1;
    repeat (cycles > 0 ? cycles : 1) core_sync();
    timed_wait = 1'b0;
    release_core_reset();
    if (ring_access) begin
      ring_busy = 1'b1;
      fork
        begin
          u_ring.check_register(7'h05, u_ring.REVISION_NUMBER, 16'hFFFF,
                                $sformatf("run %s in the first ring cycle after core reset %0d", test_name, reset_epoch));
          ring_packets++;
          ring_busy = 1'b0;
        end
      join_none
    end
  endtask

  task automatic assert_core_reset();
    frame_core_reset();
    core_rst_n = 1'b0;
    reset_epoch++;
    effect_state = 0;
  endtask

  // A write completed before the release holds for the resend, so tready stays low from the release
  // on if it cleared enable. We then offer a beat, which must not be taken.
  task automatic release_core_reset();
    core_rst_n = 1'b1;
    release_cycle = core_cycle - 1;
    last_release = $realtime;
    watch_landing();
    first_after_reset = 1'b1;
    core_resets_done++;
    disabled_expected = !ring_enable;
    if (!ring_enable) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {4{32'h0002_0002}};
      s_axis_tuser = 3'd0;
      s_axis_tlast = 1'b0;
      refused_offer = 1'b1;
    end
  endtask

  task automatic assert_ring_reset();
    u_ring.assert_reset();
    ring_resets_done++;
    ring_enable = 1'b1;
    disabled_expected = 1'b0;
    effect_state = 0;
  endtask

  task automatic release_ring_reset();
    u_ring.release_quietly();
    last_release = $realtime;
  endtask

  // Only a write that changes CONTROL.enable is timed.
  task automatic watch_effect(input int unsigned address, input int unsigned value);
    if (address == 0 && value[0] != ring_enable) begin
      effect_enable = value[0];
      effect_packet = u_ring.packets_sent + 1;
      effect_state = 1;
    end
    if (address == 0 && value[0])
      disabled_expected = 1'b0;
  endtask

  task automatic write_register(input int unsigned address, input int unsigned value);
    stop_beats();
    wait_ring_idle();
    watch_effect(address, value);
    u_ring.write_register(7'(address), 16'(value));
    if (address == 0)
      ring_enable = value[0];
    ring_packets++;
    ring_wait(LANDING_WAIT);
    core_sync();
  endtask

  // A write with no wait for its landing; a write that follows at once sends its first byte in
  // the next ring cycle.
  task automatic write_at_once(input int unsigned address, input int unsigned value, input int unsigned gap,
                               input bit followed);
    stop_beats();
    wait_ring_idle();
    watch_effect(address, value);
    timed_wait = 1'b1;
    u_ring.write_at_once(7'(address), 16'(value), gap, followed);
    timed_wait = 1'b0;
    if (address == 0)
      ring_enable = value[0];
    ring_packets++;
  endtask

  function automatic realtime after_fourth_byte(input int unsigned offset_ps);
    return u_ring.fourth_byte_edge + real'(offset_ps) / 1000.0;
  endfunction

  task automatic wait_until(input realtime moment, input string what, input int unsigned line);
    if (moment < $realtime) begin
      fail($sformatf("run %s stimulus line %0d: %s %0.3f ns after the last write's fourth byte is already past",
                     test_name, line, what, moment - u_ring.fourth_byte_edge));
      return;
    end
    #(moment - $realtime);
  endtask

  // Reset pulse of either domain placed from the last write's fourth byte, or held for a later
  // release when its width is 0
  task automatic reset_pulse(input int unsigned target, input int unsigned offset_ps, input int unsigned width_ps,
                             input int unsigned line);
    stop_beats();
    wait_ring_idle();
    timed_wait = 1'b1;
    wait_until(after_fourth_byte(offset_ps), "a reset", line);
    if (target == 0)
      assert_core_reset();
    else
      assert_ring_reset();
    if (width_ps > 0) begin
      #(real'(width_ps) / 1000.0);
      if (target == 0)
        release_core_reset();
      else
        release_ring_reset();
    end
    timed_wait = 1'b0;
  endtask

  task automatic reset_release(input int unsigned target, input int unsigned offset_ps, input int unsigned line);
    timed_wait = 1'b1;
    wait_until(after_fourth_byte(offset_ps), "a reset release", line);
    if (target == 0)
      release_core_reset();
    else
      release_ring_reset();
    timed_wait = 1'b0;
  endtask

  task automatic wait_after_write(input int unsigned cycles, input int unsigned line);
    stop_beats();
    wait_ring_idle();
    timed_wait = 1'b1;
    wait_until(u_ring.fourth_byte_edge + cycles * RING_PERIOD_NS + DRIVE_DELAY_NS, "a wait", line);
    timed_wait = 1'b0;
  endtask

  task automatic read_now(input int unsigned address, input int unsigned value, input int unsigned mask,
                          input int unsigned line);
    stop_beats();
    wait_ring_idle();
    u_ring.check_register(7'(address), 16'(value), 16'(mask),
                          $sformatf("run %s stimulus line %0d, read with no wait", test_name, line));
    ring_packets++;
  endtask

  // CONTROL and LAMBDA as the model has them, control_landed set, and s_axis_tready following
  // CONTROL.enable throughout the reads
  task automatic check_enable_state(input int unsigned control, input int unsigned lambda, input int unsigned line);
    logic [15:0] status;
    string       context_name;

    wait_ring_idle();
    timed_wait = 1'b1;
    while ($realtime < last_release + ENABLE_SETTLE * RING_PERIOD_NS)
      u_ring.wait_cycles(1);
    context_name = $sformatf("run %s stimulus line %0d, enable state", test_name, line);
    enable_check_value = control[0];
    enable_check_failed = 1'b0;
    enable_check = 1'b1;
    u_ring.check_register(7'h00, 16'(control), 16'hFFFF, context_name);
    u_ring.check_register(7'h01, 16'(lambda), 16'hFFFF, context_name);
    u_ring.read_register(7'h02, status);
    if (!status[10])
      fail($sformatf("%s: STATUS reads %04x without control_landed %0.1f ring cycles after the last reset release",
                     context_name, status, ($realtime - last_release) / RING_PERIOD_NS));
    enable_check = 1'b0;
    enable_checks++;
    ring_packets += 3;
    stop_beats();
    timed_wait = 1'b0;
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
    if (address == 4 && (dropped_beats & mask) != (value & mask))
      fail($sformatf("run %s stimulus line %0d: the stream rules give %0d dropped beats, the case expects DROPPED %04x under mask %04x",
                     test_name, line, dropped_beats, value, mask));
    core_sync();
  endtask

  // DROPPED reads until the run of orphans ends
  task automatic poll_dropped();
    wait_ring_idle();
    polling = 1'b1;
    ring_busy = 1'b1;
    fork
      automatic logic [15:0] answer;
      automatic int unsigned lowest;
      automatic int unsigned highest;
      automatic int unsigned previous = 0;
      automatic int unsigned start;
      begin
        while (polling) begin
          start = ring_cycle;
          lowest = drop_history[(start - SNAPSHOT_AGE) % DROP_HISTORY];
          u_ring.read_register(7'h04, answer);
          highest = dropped_beats;
          poll_reads++;
          if (lowest / 256 != highest / 256)
            poll_crossings++;
          if (answer < lowest || answer > highest || answer < previous)
            fail($sformatf("run %s: DROPPED read %04x while orphans were taken, outside %04x to %04x (the drops accepted %0d ring cycles before the read and by its end) or below the read before it, %04x",
                           test_name, answer, lowest, highest, SNAPSHOT_AGE, previous));
          for (int back = 1; back < DROP_HISTORY; back++)
            if (drop_history[(start - back) % DROP_HISTORY] <= answer) begin
              if (back > poll_lag)
                poll_lag = back;
              break;
            end
          previous = answer;

          // The status snapshots come at a steady ring-cycle pace, and so would reads back to
          // back, which could keep every read clear of a snapshot for the whole run.
          u_ring.wait_cycles(xorshift(poll_random) % 4);
        end
        ring_busy = 1'b0;
      end
    join_none
  endtask

  // A read in the first ring cycles after a core reset, with no wait for the output or for
  // the landing. Until the core's first snapshot after the reset arrives, the counters may
  // still read their values from before it.
  task automatic read_at_once(input int unsigned address, input int unsigned value,
                              input int unsigned mask, input int unsigned previous,
                              input int unsigned line);
    logic [15:0] answer;

    stop_beats();
    wait_ring_idle();
    u_ring.read_register(7'(address), answer);
    ring_packets++;
    $display("[%t] register %02x read %04x at once, %0d core cycles after the core reset",
             $realtime, address, answer, core_cycle - release_cycle);
    if ((answer & 16'(mask)) !== (16'(value) & 16'(mask)) && (answer & 16'(mask)) !== (16'(previous) & 16'(mask)))
      fail($sformatf("run %s stimulus line %0d: register %02x read %04x, expected %04x or, from before the core reset, %04x, under mask %04x",
                     test_name, line, address, answer, value, previous, mask));
    core_sync();
  endtask

  // Core reset outside the stimulus, with no output segment of its own
  task automatic sweep_reset_release();
    core_rst_n = 1'b1;
    release_cycle = core_cycle - 1;
    last_release = $realtime;
    watch_landing();
    cal_valid = 1'b0;
    sine_valid = 1'b0;
    load_kind = 0;
    block_open = 1'b0;
    size_taken = 0;
    dropped_beats = 0;
  endtask

  // Each read must show one whole snapshot: the value from before the reset or the one after it
  // (STATUS also without control_landed while the resend is on its way), and more than SWEEP_LATEST
  // ring cycles after the release only the one after it.
  task automatic sweep_torn_reads();
    logic [15:0] earlier;
    logic [15:0] answer;
    logic [15:0] later;
    logic [15:0] cleared;
    real         distance;

    u_ring.gaps = 1'b0;
    stop_beats();
    core_rst_n = 1'b0;
    u_ring.wait_cycles(SWEEP_HOLD);
    sweep_reset_release();
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      for (int address = 2; address <= 4; address++) begin
        repeat (SWEEP_ORPHANS) send_beat(0, 0, {4{32'h0001_0001}});
        stop_beats();
        u_ring.wait_cycles(SWEEP_SETTLE);
        u_ring.read_register(7'(address), earlier);

        // The release comes SWEEP_LEAD + 2 - offset ring cycles before the read's low byte, less a third
        // of a cycle for BLOCKS and two for DROPPED, so that it meets the core edges in more places.
        core_rst_n = 1'b0;
        u_ring.wait_cycles(SWEEP_HOLD);
        fork
          begin
            u_ring.wait_cycles(SWEEP_LEAD);
            u_ring.read_register(7'(address), answer);
          end
          begin
            repeat (offset + 1) @(posedge ring_clk);
            #(DRIVE_DELAY_NS + (address - 2) * RING_PERIOD_NS / 3.0);
            sweep_release_time = $realtime;
            sweep_reset_release();
          end
        join
        distance = (u_ring.low_byte_edge - sweep_release_time) / RING_PERIOD_NS;
        u_ring.wait_cycles(SWEEP_SETTLE);
        u_ring.read_register(7'(address), later);
        sweep_reads++;

        cleared = address == 2 ? 16'h0400 : 16'h0000;
        if (later != cleared)
          fail($sformatf("run %s: register %02x read %04x %0d ring cycles after a core reset, not the cleared state %04x",
                         test_name, address, later, SWEEP_SETTLE, cleared));
        if (answer == earlier && answer != later) begin
          sweep_old[address]++;
          if (distance > sweep_old_longest)
            sweep_old_longest = distance;
          if (distance > SWEEP_LATEST)
            fail($sformatf("run %s: register %02x read %04x, its value from before the core reset, %0.2f ring cycles after the release, past the bound of %0d",
                           test_name, address, answer, distance, SWEEP_LATEST));
        end
        if (answer != earlier && (answer == later || address == 2 && answer == (later & 16'hFBFF))) begin
          sweep_new[address]++;
          if (distance < sweep_new_shortest)
            sweep_new_shortest = distance;
        end else if (answer != earlier && answer != later)
          fail($sformatf("run %s: register %02x read %04x with the core reset released %0.2f ring cycles before the read's low byte, neither the value before the reset, %04x, nor after it, %04x",
                         test_name, address, answer, distance, earlier, later));
      end
    end

    // both sides of the landing must have been read
    $display("run %s: %0d reads across core resets", test_name, sweep_reads);
    for (int address = 2; address <= 4; address++) begin
      $display("run %s: register %02x read %0d times with its value from before a core reset and %0d times with the value after",
               test_name, address, sweep_old[address], sweep_new[address]);
      if (address != 3 && (sweep_old[address] == 0 || sweep_new[address] == 0))
        fail($sformatf("run %s: the reads of register %02x did not straddle the first snapshot after a core reset",
                       test_name, address));
    end
    $display("run %s: bound 3: a read's low byte showed the value from before a core reset up to %0.2f ring cycles after the release and the cleared state from %0.2f on, against a bound of %0d",
             test_name, sweep_old_longest, sweep_new_shortest, SWEEP_LATEST);
  endtask

  // Each read after a ring reset shows 0 or the core's value, and more than RING_SWEEP_LATEST ring
  // cycles after the release only the core's value. The release falls at one of three places in the ring
  // cycle and the pulse is 5 to 30 ns wide.
  task automatic sweep_ring_release_reads();
    logic [15:0] value;
    logic [15:0] answer;
    logic [15:0] later;
    real         distance;
    int unsigned probe;

    u_ring.gaps = 1'b0;
    repeat (RING_SWEEP_DROPS) send_beat(0, 0, {4{32'h0003_0003}});
    stop_beats();
    u_ring.wait_cycles(SNAPSHOT_AGE + 4);
    probe = 0;
    for (int lead = RING_SWEEP_FIRST; lead <= RING_SWEEP_LAST; lead++) begin
      for (int address = 2; address <= 4; address++) begin
        u_ring.read_register(7'(address), value);
        if (value == 16'h0000)
          fail($sformatf("run %s: register %02x reads 0 before the ring reset sweep, so the sweep cannot tell a snapshot from the reset value",
                         test_name, address));

        #(real'(probe % 3) * RING_PERIOD_NS / 3.0 + 1.0);
        assert_ring_reset();
        #(5.0 + real'((7 * probe) % 26));
        release_ring_reset();
        sweep_release_time = $realtime;
        u_ring.wait_cycles(lead - 4);
        u_ring.read_register(7'(address), answer);
        distance = (u_ring.low_byte_edge - sweep_release_time) / RING_PERIOD_NS;
        u_ring.wait_cycles(SNAPSHOT_AGE + 4);
        u_ring.read_register(7'(address), later);
        probe++;

        if (later != value)
          fail($sformatf("run %s: register %02x read %04x after a ring reset had settled, %04x before it, with no traffic in between",
                         test_name, address, later, value));
        if (answer == 16'h0000) begin
          ring_sweep_zero[address]++;
          if (distance > ring_sweep_zero_longest)
            ring_sweep_zero_longest = distance;
          if (distance > RING_SWEEP_LATEST)
            fail($sformatf("run %s: register %02x read 0 %0.2f ring cycles after a ring reset release, past the bound of %0d for the first snapshot",
                           test_name, address, distance, RING_SWEEP_LATEST));
        end else if (answer == later) begin
          ring_sweep_core[address]++;
          if (distance < ring_sweep_core_shortest)
            ring_sweep_core_shortest = distance;
        end else begin
          fail($sformatf("run %s: register %02x read %04x %0.2f ring cycles after a ring reset release, neither 0 nor the core's value %04x",
                         test_name, address, answer, distance, later));
        end
      end
    end

    for (int address = 2; address <= 4; address++) begin
      $display("run %s: register %02x read 0 %0d times and the core's value %0d times after a ring reset",
               test_name, address, ring_sweep_zero[address], ring_sweep_core[address]);
      if (ring_sweep_zero[address] == 0 || ring_sweep_core[address] == 0)
        fail($sformatf("run %s: the reads of register %02x did not straddle the first snapshot after a ring reset",
                       test_name, address));
    end
    $display("run %s: bound 4: a read's low byte showed 0 up to %0.2f ring cycles after a ring reset release and the core's value from %0.2f on, against a bound of %0d",
             test_name, ring_sweep_zero_longest, ring_sweep_core_shortest, RING_SWEEP_LATEST);

    for (int lead = RING_SWEEP_FIRST; lead < RING_SWEEP_FIRST + RING_LONG_PROBES; lead++) begin
      automatic int unsigned start;
      automatic int unsigned lowest;

      streaming = 1'b1;
      fork
        begin
          while (streaming)
            send_beat(0, 0, {4{32'h0004_0004}});
          stop_beats();
          streaming_ended = 1'b1;
        end
      join_none
      u_ring.wait_cycles(SNAPSHOT_AGE);
      assert_ring_reset();
      u_ring.wait_cycles(RING_LONG_HOLD);
      release_ring_reset();
      u_ring.wait_cycles(lead - 4);
      start = ring_cycle;
      lowest = drop_history[(start - SNAPSHOT_AGE) % DROP_HISTORY];
      u_ring.read_register(7'h04, answer);
      distance = (u_ring.low_byte_edge - last_release) / RING_PERIOD_NS;
      if (answer != 16'h0000 && (answer < lowest || answer > dropped_beats))
        fail($sformatf("run %s: DROPPED read %04x %0.2f ring cycles after a ring reset held %0d cycles, neither 0 nor within %04x to %04x, the drops accepted from %0d ring cycles before the read to its end",
                       test_name, answer, distance, RING_LONG_HOLD, lowest, dropped_beats, SNAPSHOT_AGE));
      streaming = 1'b0;
      wait (streaming_ended);
      streaming_ended = 1'b0;
      ring_long_reads++;
    end
    $display("run %s: %0d DROPPED reads after ring resets held %0d cycles while orphans were taken",
             test_name, ring_long_reads, RING_LONG_HOLD);
  endtask

  task automatic reset_ring(input int unsigned cycles);
    stop_beats();
    wait_ring_idle();
    disabled_expected = 1'b0;
    ring_enable = 1'b1;
    effect_state = 0;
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
        "N": begin
          if (op_third[op] >= POLL_MINIMUM && op_first[op] % 4 == 0 && !block_open)
            poll_dropped();
          repeat (op_third[op]) send_beat(op_first[op], op_second[op], op_data[op]);
          polling = 1'b0;
        end
        "W": write_register(op_first[op], op_second[op]);
        "R": read_register(op_first[op], op_second[op], op_third[op], op_line[op]);
        "Q": read_at_once(op_first[op], op_second[op], op_third[op], op_data[op][15:0], op_line[op]);
        "D": drain();
        "C": reset_core(op_first[op], op + 1 < op_code.size() && (op_code[op + 1] == "B" || op_code[op + 1] == "N"));
        "X": reset_ring(op_first[op]);
        "A": write_at_once(op_first[op], op_second[op], op_third[op], op + 1 < op_code.size() && op_code[op + 1] == "A");
        "M": read_now(op_first[op], op_second[op], op_third[op], op_line[op]);
        "G": check_enable_state(op_first[op], op_second[op], op_line[op]);
        "P": reset_pulse(op_first[op], op_second[op], op_third[op], op_line[op]);
        "U": reset_release(op_first[op], op_second[op], op_line[op]);
        "J": wait_after_write(op_first[op], op_line[op]);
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
    real   beat_cycles;
    string figure;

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
    if (stalls != 0)
      $display("run %s: %0d long output stalls, each ending in a stutter", test_name, stutters);
    $display("FIGURE cycles %0d", core_cycle);

    // Sustained runs: the goal is judged by sign-off, the bench only makes sure there was a
    // stream of the right block size to measure.
    if ((test_name == "workload" || test_name == "workload8") && gaps == 0 && stalls == 0) begin
      $display("run %s: %0d blocks of 16 gates, %0d of 8 gates; the first stretch of back-to-back block beats has %0d beats from cycle %0d to %0d",
               test_name, blocks_of_16, blocks_of_8, block_pairs + 1, block_first_cycle, block_last_cycle);
      $display("run %s: %0d output beats within %0d cycles of the fourth beat before", test_name, backlog_beats, GATE_SPACING);
      if (block_pairs == 0)
        fail($sformatf("run %s: no back-to-back beats of range blocks to measure", test_name));
      else if (test_name == "workload" && (blocks_of_16 == 0 || blocks_of_8 != 0))
        fail($sformatf("run %s: the sustained run must hold 16-gate blocks only", test_name));
      else if (test_name == "workload8" && (blocks_of_8 == 0 || blocks_of_16 != 0))
        fail($sformatf("run %s: the sustained run must hold 8-gate blocks only", test_name));
      else if (test_name == "workload8" && backlog_beats == 0)
        fail($sformatf("run %s: no gate left within %0d cycles of the one before, so no backlog of 8-gate gates was worked off",
                       test_name, GATE_SPACING));
      else begin
        beat_cycles = real'(block_cycles) / real'(block_pairs);
        figure = test_name == "workload" ? "beat_cycles" : "beat_cycles_8";
        $display("run %s: %0d cycles for %0d beat intervals", test_name, block_cycles, block_pairs);
        $display("FIGURE %s %0.5f", figure, beat_cycles);
      end
    end

    $display("run %s: bound 1: %0d control landings after a core reset timed, s_axis_tready rising %0d to %0d core cycles after the release against a bound of %0d, at least %0d",
             test_name, landings_timed, landing_shortest, landing_longest, LANDING_BOUND, RESEND_MINIMUM);
    if (landings_timed == 0)
      fail($sformatf("run %s: no control landing after a core reset was timed", test_name));

    if (effects_timed > 0)
      $display("run %s: bound 2: %0d CONTROL writes timed from their fourth byte to the change of s_axis_tready, the longest %0.2f ring cycles against a bound of %0d",
               test_name, effects_timed, effect_longest, EFFECT_BOUND);
    if (enable_checks > 0)
      $display("run %s: %0d enable states checked against CONTROL and control_landed", test_name, enable_checks);

    if (poll_reads > 0)
      $display("run %s: %0d DROPPED reads while orphans were taken, %0d of them with a byte boundary inside their window, values up to %0d ring cycles old at the read's start",
               test_name, poll_reads, poll_crossings, poll_lag);
    if (test_name == "core_reset" && poll_crossings < POLL_CROSSINGS)
      fail($sformatf("run %s: only %0d DROPPED reads had a byte boundary inside their window, fewer than %0d",
                     test_name, poll_crossings, POLL_CROSSINGS));

    if (size_changes_up + size_changes_down > 0)
      $display("run %s: %0d block size changes from 8 to 16 gates and %0d from 16 to 8, %0d of them timed with the output flowing",
               test_name, size_changes_up, size_changes_down, size_changes_checked);

    if (size_changes_moved > 0)
      $display("run %s: %0d size changes judged by the cycles of moving output, %0d of them with the output stalled, at most %0d cycles against a bound of %0d",
               test_name, size_changes_moved, size_changes_stalled, change_moved_longest, CHANGE_MOVING);

    if (test_name == "header_pairs" && gaps == 0) begin
      $display("run %s: %0d headers followed in the next cycle by a header, %0d by a load beat",
               test_name, header_header_pairs, header_load_pairs);
      if (header_header_pairs < PAIRS_MINIMUM || header_load_pairs < PAIRS_MINIMUM)
        fail($sformatf("run %s: fewer than %0d headers were followed in the next cycle by a header and by a load beat",
                       test_name, PAIRS_MINIMUM));
      if (size_changes_up == 0 || size_changes_down == 0 || size_changes_checked == 0)
        fail($sformatf("run %s: the block size must change each way, at least once with the output flowing", test_name));
      if (size_changes_stalled == 0)
        fail($sformatf("run %s: no block size change was judged with the output stalled", test_name));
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
    check_framing(core_resets_done);
    if (reset_epoch != core_resets_in_stimulus)
      fail("core reset count differs from the stimulus");
    if (segment != segment_start.size() - 1)
      fail($sformatf("run %s: ended in output segment %0d of %0d", test_name, segment, segment_start.size()));
    else if (expected_index > segment_end[segment])
      fail($sformatf("run %s: %0d output beats arrived in the last segment, %0d expected",
                     test_name, expected_index - segment_start[segment], segment_end[segment] - segment_start[segment]));
    else if (expected_index < segment_end[segment])
      fail($sformatf("run %s: only %0d of %0d output beats of the last segment arrived, first missing: tuser %04x (expected.txt line %0d)",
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
    landing_watch = 0;
    landings_timed = 0;
    landing_longest = 0;
    landing_shortest = 32'hFFFF_FFFF;
    ring_enable = 1;
    effect_state = 0;
    effect_enable = 0;
    effect_packet = 0;
    effect_start = 0;
    effects_timed = 0;
    effect_longest = 0;
    effect_latency = 0;
    last_release = 0;
    enable_check = 0;
    enable_check_value = 0;
    enable_check_failed = 0;
    refused_offer = 0;
    enable_checks = 0;
    segment = 0;
    expected_index = 0;
    sink_epoch = 0;
    sink_stall_epoch = 0;
    stall_remaining = 0;
    random_stall_remaining = 0;
    stutter_release = 0;
    stutter_pending = 0;
    stutters = 0;
    beats_received = 0;
    beats_skipped = 0;
    data_mismatches = 0;
    order_mismatches = 0;
    held_valid = 0;
    held_epoch = 0;
    held_data = '0;
    held_user = '0;
    held_last = 0;
    last_stall_cycle = 0;
    backlog_beats = 0;
    beats_accepted = 0;
    last_accept_cycle = 0;
    block_cycles = 0;
    block_pairs = 0;
    block_first_cycle = 0;
    block_last_cycle = 0;
    stretch_ended = 0;
    cal_valid = 0;
    sine_valid = 0;
    load_kind = 0;
    load_index = 0;
    block_open = 0;
    block_large = 0;
    block_samples = 0;
    size_taken = 0;
    framed_outputs = 0;
    dropped_beats = 0;
    ring_cycle = 0;
    polling = 0;
    poll_reads = 0;
    poll_crossings = 0;
    poll_lag = 0;
    foreach (drop_history[entry])
      drop_history[entry] = 0;
    sweep_reads = 0;
    sweep_release_time = 0;
    sweep_old_longest = 0;
    sweep_new_shortest = 1000;
    foreach (ring_sweep_zero[entry])
      ring_sweep_zero[entry] = 0;
    foreach (ring_sweep_core[entry])
      ring_sweep_core[entry] = 0;
    ring_sweep_zero_longest = 0;
    ring_sweep_core_shortest = 1000;
    ring_long_reads = 0;
    streaming = 0;
    streaming_ended = 0;
    foreach (sweep_old[entry])
      sweep_old[entry] = 0;
    foreach (sweep_new[entry])
      sweep_new[entry] = 0;
    blocks_of_8 = 0;
    blocks_of_16 = 0;
    change_watch = 0;
    change_cycle = 0;
    change_end = 0;
    change_beats = 0;
    size_changes_up = 0;
    size_changes_down = 0;
    size_changes_checked = 0;
    change_taken = 0;
    change_stalled = 0;
    change_moved = 0;
    change_moved_longest = 0;
    size_changes_moved = 0;
    size_changes_stalled = 0;
    previous_was_beat = 0;
    previous_kind = 0;
    header_header_pairs = 0;
    header_load_pairs = 0;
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
    poll_random = seed * 32'h3C6E_F372 + 32'h0000_5A17;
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
    last_release = $realtime;
    watch_landing();
    first_after_reset = 1'b1;

    run_operations();
    finish_checks();
    if (test_name == "core_reset")
      sweep_torn_reads();
    if (test_name == "ring_reset")
      sweep_ring_release_reads();
    conclude();
  endtask

endmodule
