// Register ring master and byte monitor for the testbench
`timescale 1ns/1ps

module arf_ring_master (
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int  ANSWER_TIMEOUT = 32;
  localparam logic [15:0] REVISION_NUMBER = 16'h0300;
  localparam real DRIVE_DELAY_NS = 0.1;

  // Initialised where declared, so the testbench's settings at time 0 are not overwritten
  int unsigned errors = 0;
  string       first_error = "";
  realtime     first_error_time = 0;
  bit          gaps = 1'b0;
  int unsigned random_state = 32'h1234_5678;
  int unsigned cycle = 0;
  int unsigned bytes_received = 0;
  logic [7:0]  received[$];
  logic        sync_first = 1'b0;
  logic        sync_second = 1'b0;
  logic        forward_expected = 1'b0;

  // ring edges, and the edges that capture the last packet's low and fourth bytes
  realtime     last_edge = 0;
  realtime     edge_before = 0;
  realtime     low_byte_edge = 0;
  realtime     fourth_byte_edge = 0;
  int unsigned packets_sent = 0;

  // echoes of the writes sent at once, checked with the next packet
  logic [7:0]  echo_expected[$];
  bit          echo_cut = 1'b0;

  // power-on reset: a falling edge, so that the asynchronous clears act from any start state
  initial begin
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    #1;
    ring_rst_n = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_time = $realtime;
    end
    if (errors <= 8)
      $display("[%t] RING ERROR %s", $realtime, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = value * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0)
      random_state = 1;
  endfunction

  // cycle count and the reset-time check
  always @(posedge ring_clk) begin
    edge_before = last_edge;
    last_edge = $realtime;
    cycle <= cycle + 1;
    if (cycle > 1 && !ring_rst_n && ring_out_valid)
      fail("ring_out_valid high while ring_rst_n is low");
  end

  // Mirror of the node's reset release (two edges after ring_rst_n rises): a byte is
  // forwarded only if the node's own reset was already released when it was captured.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
      forward_expected <= 1'b0;
    end else begin
      if (ring_out_valid !== forward_expected)
        fail($sformatf("ring_out_valid is %b one cycle after a byte that %s forwarded",
                       ring_out_valid, forward_expected ? "should be" : "should not be"));
      if (ring_out_valid === 1'b1) begin
        received.push_back(ring_out_data);
        bytes_received <= bytes_received + 1;
      end
      forward_expected <= ring_in_valid && sync_second;
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Inputs change a little after the clock edge: procedural code outside an always block
  // has no ordering against the design's flops within one time step.
  task automatic next_cycle();
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic idle(input int unsigned cycles);
    repeat (cycles) begin
      next_cycle();
      ring_in_valid = 1'b0;
      ring_in_data = 8'(next_random());
    end
  endtask

  task automatic send_byte(input logic [7:0] value);
    next_cycle();
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  // The edge that will capture the byte just driven
  function automatic realtime capture_edge();
    return last_edge + (last_edge - edge_before);
  endfunction

  // One packet {command, hop, low, high}; returns the data bytes that came back
  task automatic transact(input logic [7:0] command, input logic [7:0] hop,
                          input logic [15:0] value, output logic [15:0] answer,
                          output bit ok);
    logic [7:0] packet[4];
    int unsigned waited;

    packet[0] = command;
    packet[1] = hop;
    packet[2] = value[7:0];
    packet[3] = value[15:8];
    if (echo_expected.size() > 0)
      check_echoes();
    received.delete();
    for (int i = 0; i < 4; i++) begin
      if (gaps && i > 0 && next_random() % 4 == 0)
        idle(1 + next_random() % 3);
      send_byte(packet[i]);
      if (i == 2)
        low_byte_edge = capture_edge();
      if (i == 3) begin
        fourth_byte_edge = capture_edge();
        packets_sent++;
      end
    end
    idle(1);

    waited = 0;
    while (received.size() < 4 && waited < ANSWER_TIMEOUT) begin
      idle(1);
      waited++;
    end
    answer = 16'h0000;
    ok = 1'b0;
    if (received.size() != 4) begin
      fail($sformatf("packet %02x %02x %04x: %0d bytes came back instead of 4",
                     command, hop, value, received.size()));
      return;
    end
    if (received[0] !== command)
      fail($sformatf("packet %02x %02x %04x: command came back as %02x",
                     command, hop, value, received[0]));
    else if (received[1] !== 8'(hop - 8'd1))
      fail($sformatf("packet %02x %02x %04x: hop count came back as %02x, expected %02x",
                     command, hop, value, received[1], 8'(hop - 8'd1)));
    else
      ok = 1'b1;
    answer = {received[3], received[2]};
    received.delete();
  endtask

  // A write whose first byte follows the previous packet's last byte in the next cycle, or gap idle
  // cycles later. Without a packet to follow, the bus goes idle in the cycle that captures the fourth
  // byte, so the caller resumes just after that edge.
  task automatic write_at_once(input logic [6:0] address, input logic [15:0] value,
                               input int unsigned gap, input bit followed);
    logic [7:0] packet[4];

    packet[0] = {1'b1, address};
    packet[1] = 8'h00;
    packet[2] = value[7:0];
    packet[3] = value[15:8];
    if (gap > 0)
      idle(gap);
    for (int i = 0; i < 4; i++) begin
      send_byte(packet[i]);
      echo_expected.push_back(i == 1 ? 8'hFF : packet[i]);
    end
    fourth_byte_edge = capture_edge();
    packets_sent++;
    if (!followed)
      idle(1);
  endtask

  // A ring reset drops the bytes in flight, so after one only those that came back are compared.
  task automatic check_echoes();
    int unsigned waited;

    waited = 0;
    while (received.size() < echo_expected.size() && !echo_cut && waited < ANSWER_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (!echo_cut && received.size() != echo_expected.size())
      fail($sformatf("writes sent at once: %0d bytes came back instead of %0d", received.size(), echo_expected.size()));
    for (int i = 0; i < received.size() && i < echo_expected.size(); i++)
      if (received[i] !== echo_expected[i]) begin
        fail($sformatf("writes sent at once: byte %0d came back as %02x, expected %02x", i, received[i], echo_expected[i]));
        break;
      end
    echo_expected.delete();
    received.delete();
    echo_cut = 1'b0;
  endtask

  // Reset pulses placed by the testbench, in or between cycles
  task automatic assert_reset();
    if (received.size() < echo_expected.size())
      echo_cut = 1'b1;
    ring_rst_n = 1'b0;
  endtask

  task automatic release_quietly();
    ring_rst_n = 1'b1;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] answer;
    bit ok;

    transact({1'b1, address}, 8'h00, value, answer, ok);
    if (ok && answer !== value)
      fail($sformatf("write %02x of %04x came back with data %04x", address, value, answer));
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    bit ok;

    transact({1'b0, address}, 8'h00, 16'(next_random()), value, ok);
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected,
                                input logic [15:0] mask, input string context_name);
    logic [15:0] value;

    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02x read %04x, expected %04x under mask %04x",
                     context_name, address, value, expected, mask));
  endtask

  // A packet for a node further down must pass unchanged apart from its hop count.
  task automatic check_forward(input logic [7:0] command, input logic [7:0] hop,
                               input logic [15:0] value);
    logic [15:0] answer;
    bit ok;

    transact(command, hop, value, answer, ok);
    if (ok && answer !== value)
      fail($sformatf("packet %02x %02x %04x for another node came back with data %04x",
                     command, hop, value, answer));
  endtask

  // Reset in the middle of a packet, asserted between clock edges
  task automatic reset_ring(input int unsigned cycles, input real assert_offset_ns);
    send_byte(8'h81);
    send_byte(8'h00);
    idle(1);
    #(assert_offset_ns);
    ring_rst_n = 1'b0;
    repeat (cycles > 0 ? cycles : 1) next_cycle();
    release_reset();
  endtask

  // A stray byte goes in the first cycle after the release: the node must neither
  // forward nor count it. Packets go on 3 cycles later.
  task automatic release_reset();
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h80;
    idle(2);
    received.delete();
  endtask

  task automatic wait_cycles(input int unsigned cycles);
    idle(cycles);
  endtask

  // STATUS writes with an empty mask, 0 to 3 idle cycles apart. Each asks for a control
  // transfer that changes nothing. A transfer takes 10 to 11 ring cycles, so with the packets
  // 4 to 7 cycles apart some writes land in the ring cycle in which the pending one launches.
  task automatic status_write_burst(input int unsigned count);
    int unsigned waited;

    if (echo_expected.size() > 0)
      check_echoes();
    received.delete();
    for (int p = 0; p < count; p++) begin
      send_byte(8'h82);
      send_byte(8'h00);
      send_byte(8'h00);
      send_byte(8'h00);
      idle(p % 4);
    end
    idle(1);

    waited = 0;
    while (received.size() < 4 * count && waited < ANSWER_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (received.size() != 4 * count) begin
      fail($sformatf("burst of %0d STATUS writes: %0d bytes came back instead of %0d",
                     count, received.size(), 4 * count));
    end else begin
      for (int p = 0; p < count; p++)
        if (received[4 * p] !== 8'h82 || received[4 * p + 1] !== 8'hFF ||
            received[4 * p + 2] !== 8'h00 || received[4 * p + 3] !== 8'h00)
          fail($sformatf("burst STATUS write %0d came back as %02x %02x %02x %02x", p,
                         received[4 * p], received[4 * p + 1], received[4 * p + 2], received[4 * p + 3]));
    end
    received.delete();
  endtask

  // Ring registers at their reset values, and the revision number
  task automatic check_reset_values(input string context_name);
    check_register(7'h00, 16'h0001, 16'hFFFF, context_name);
    check_register(7'h01, 16'h0000, 16'hFFFF, context_name);
    check_register(7'h05, REVISION_NUMBER, 16'hFFFF, context_name);
  endtask

  // Status registers hold their reset values while the core has sent no snapshot
  task automatic check_status_reset_values(input string context_name);
    check_register(7'h02, 16'h0000, 16'hFFFF, context_name);
    check_register(7'h03, 16'h0000, 16'hFFFF, context_name);
    check_register(7'h04, 16'h0000, 16'hFFFF, context_name);
  endtask

  // Packets for other nodes and writes to unlisted addresses change nothing. The unlisted
  // addresses alias CONTROL, LAMBDA and REVISION in their low bits, to catch a partial decode.
  task automatic check_other_nodes();
    check_forward(8'h80, 8'h01, 16'h000E);
    check_forward(8'h81, 8'h03, 16'h7FFF);
    check_forward(8'h00, 8'h02, 16'hA5C3);
    check_forward(8'h02, 8'h80, 16'h3C5A);
    check_forward(8'h00, 8'hFF, 16'h0F0F);
    write_register(7'h09, 16'hFFFF);
    write_register(7'h48, 16'h0000);
    check_register(7'h08, 16'h0000, 16'hFFFF, "unlisted address");
    check_register(7'h41, 16'h0000, 16'hFFFF, "unlisted address");
    check_register(7'h06, 16'h0000, 16'hFFFF, "unlisted address");
    check_register(7'h0D, 16'h0000, 16'hFFFF, "unlisted address");
    check_register(7'h45, 16'h0000, 16'hFFFF, "unlisted address");
    check_register(7'h7F, 16'h0000, 16'hFFFF, "unlisted address");
    check_register(7'h00, 16'h0001, 16'hFFFF, "after packets for other nodes");
    check_register(7'h01, 16'h0000, 16'hFFFF, "after packets for other nodes");
  endtask

endmodule
