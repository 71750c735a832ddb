// Unit testbench of the BLOCKS and DROPPED counters in arf_control, read through its status snapshots
`timescale 1ns/1ps

module arf_counters_tb;

  localparam real CORE_PERIOD_NS  = 7.692;
  localparam real RING_PERIOD_NS  = 40.0;
  localparam real DRIVE_DELAY_NS  = 0.1;
  localparam int  SNAPSHOT_CYCLES = 200;
  localparam int  MAXIMUM_CYCLES  = 400000;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic [1:0]  control_ack;
  logic        control_needed;
  logic [1:0]  status_req;
  logic [42:0] status_payload;
  logic [1:0]  status_ack;
  logic [2:0]  lane_flags [4];
  logic        block_sent;
  logic        event_dropped;
  logic        stream_enable;
  logic [15:0] shadow_loading;
  logic [2:0]  shadow_shift;

  arf_control dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .control_req          (2'b00),
    .control_payload      (28'd0),
    .control_ack          (control_ack),
    .control_needed       (control_needed),
    .status_req           (status_req),
    .status_payload       (status_payload),
    .status_ack           (status_ack),
    .lane_flags           (lane_flags),
    .event_early_close    (1'b0),
    .event_orphan         (1'b0),
    .event_tlast_missing  (1'b0),
    .event_load_error     (1'b0),
    .event_header_dropped (1'b0),
    .event_dropped        (event_dropped),
    .cal_valid            (1'b0),
    .sine_valid           (1'b0),
    .block_sent           (block_sent),
    .stream_enable        (stream_enable),
    .shadow_loading       (shadow_loading),
    .shadow_shift         (shadow_shift)
  );

  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned snapshots = 0;
  int unsigned fresh_snapshots = 0;
  logic [15:0] snapshot_blocks = 16'd0;
  logic [15:0] snapshot_dropped = 16'd0;
  logic [1:0]  request_first = 2'b00;
  logic [1:0]  request_seen = 2'b00;
  logic [1:0]  request_taken;
  logic [1:0]  request_before = 2'b00;
  logic [1:0]  raised_since_release = 2'b00;
  bit          released = 1'b0;

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(7.3);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAXIMUM_CYCLES) begin
      $display("ERROR watchdog: run longer than %0d core cycles", MAXIMUM_CYCLES);
      $fatal(1, "COUNTERS FAIL: watchdog");
    end
  end

  // Ring side of the status crossing, as the register ring answers it: each line has its own
  // acknowledge, raised when the synchronized request is taken and dropped when it is seen low.
  always @(posedge ring_clk) begin
    request_first <= status_req;
    request_seen <= request_first;
    request_taken[0] = request_seen[0] && !status_ack[0];
    request_taken[1] = request_seen[1] && !status_ack[1] && !request_taken[0];
    if (request_taken != 2'b00) begin
      snapshot_dropped <= status_payload[42:27];
      snapshot_blocks <= status_payload[26:11];
      snapshots <= snapshots + 1;
      if ((request_taken & raised_since_release) != 2'b00)
        fresh_snapshots <= fresh_snapshots + 1;
    end
    for (int line = 0; line < 2; line++) begin
      if (request_taken[line])
        status_ack[line] <= 1'b1;
      else if (!request_seen[line])
        status_ack[line] <= 1'b0;
    end
  end

  // A snapshot is fresh once the core has raised its request after the last release. A request that
  // the reset dropped can still be taken for two ring edges, with the payload from before the reset.
  always @(posedge clk) begin
    for (int line = 0; line < 2; line++)
      if (released && status_req[line] && !request_before[line])
        raised_since_release[line] = 1'b1;
    request_before <= status_req;
  end

  task automatic core_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  // One block and one drop event a cycle while each count lasts
  task automatic count_events(input int unsigned blocks, input int unsigned drops);
    for (int unsigned n = 0; n < blocks || n < drops; n++) begin
      block_sent = n < blocks;
      event_dropped = n < drops;
      core_cycles(1);
    end
    block_sent = 1'b0;
    event_dropped = 1'b0;
  endtask

  task automatic wait_snapshots(input int unsigned count);
    int unsigned waited;

    waited = 0;
    while (snapshots < count && waited < SNAPSHOT_CYCLES) begin
      core_cycles(1);
      waited++;
    end
    if (snapshots < count) begin
      errors++;
      $display("[%t] ERROR no status snapshot for %0d core cycles", $realtime, SNAPSHOT_CYCLES);
    end
  endtask

  task automatic wait_fresh_snapshot();
    int unsigned waited;

    waited = 0;
    while (fresh_snapshots == 0 && waited < SNAPSHOT_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    #(DRIVE_DELAY_NS);
    if (fresh_snapshots == 0) begin
      errors++;
      $display("[%t] ERROR no status snapshot on a request raised after the core reset for %0d ring cycles", $realtime, SNAPSHOT_CYCLES);
    end
  endtask

  task automatic compare(input string name, input logic [15:0] blocks, input logic [15:0] dropped);
    if (snapshot_blocks !== blocks || snapshot_dropped !== dropped) begin
      errors++;
      $display("[%t] ERROR %s: BLOCKS %04x DROPPED %04x, expected BLOCKS %04x DROPPED %04x",
               $realtime, name, snapshot_blocks, snapshot_dropped, blocks, dropped);
    end else begin
      $display("[%t] %s: BLOCKS %04x DROPPED %04x", $realtime, name, snapshot_blocks, snapshot_dropped);
    end
  endtask

  // The second snapshot from now was taken after the counters settled: the first may
  // already have been in flight.
  task automatic check_counters(input string name, input logic [15:0] blocks, input logic [15:0] dropped);
    int unsigned start;

    core_cycles(4);
    start = snapshots;
    wait_snapshots(start + 2);
    compare(name, blocks, dropped);
  endtask

  int unsigned first_after_reset;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    rst_n = 1'b1;
    block_sent = 1'b0;
    event_dropped = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      lane_flags[lane] = 3'd0;
    #1;
    rst_n = 1'b0;
    core_cycles(8);
    rst_n = 1'b1;
    check_counters("after reset", 16'h0000, 16'h0000);

    // up to the last value before the wrap
    count_events(16'hFFFE, 16'hFFFE);
    check_counters("after 65,534 events", 16'hFFFE, 16'hFFFE);
    count_events(1, 1);
    check_counters("after 65,535 events", 16'hFFFF, 16'hFFFF);

    // BLOCKS wraps, DROPPED holds, in a run of events and for single ones
    count_events(1, 1);
    check_counters("after 65,536 events", 16'h0000, 16'hFFFF);
    count_events(300, 300);
    check_counters("after 65,836 events", 16'h012C, 16'hFFFF);
    repeat (3) begin
      count_events(1, 1);
      core_cycles(5);
    end
    check_counters("after 65,839 events", 16'h012F, 16'hFFFF);

    // A core reset in a run of events clears both, and the first snapshot after it shows it.
    fork
      count_events(200, 200);
      begin
        core_cycles(50);
        rst_n = 1'b0;
      end
    join
    core_cycles(2);
    raised_since_release = 2'b00;
    released = 1'b1;
    rst_n = 1'b1;
    first_after_reset = snapshots;
    wait_fresh_snapshot();
    if (snapshots > first_after_reset + 1)
      $display("[%t] %0d snapshots from before the reset taken after the release", $realtime, snapshots - first_after_reset - 1);
    compare("first snapshot after the core reset", 16'h0000, 16'h0000);

    // Counting starts again from 0
    count_events(2, 3);
    check_counters("after 2 blocks and 3 drops", 16'h0002, 16'h0003);

    if (errors == 0) begin
      $display("COUNTERS PASS");
      $finish;
    end else begin
      $display("COUNTERS FAIL: %0d errors", errors);
      $fatal(1, "counter checks failed");
    end
  end

endmodule
