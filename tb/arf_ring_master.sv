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

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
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
    received.delete();
    for (int i = 0; i < 4; i++) begin
      if (gaps && i > 0 && next_random() % 4 == 0)
        idle(1 + next_random() % 3);
      send_byte(packet[i]);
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

  // Control registers at their reset values
  task automatic check_reset_values(input string context_name);
    check_register(7'h00, 16'h0001, 16'hFFFF, context_name);
    check_register(7'h01, 16'h0000, 16'hFFFF, context_name);
  endtask

  // Status registers hold their reset values while the core has sent no snapshot
  task automatic check_status_reset_values(input string context_name);
    check_register(7'h02, 16'h0000, 16'hFFFF, context_name);
    check_register(7'h03, 16'h0000, 16'hFFFF, context_name);
    check_register(7'h04, 16'h0000, 16'hFFFF, context_name);
  endtask

  // Packets for other nodes and writes to unlisted addresses change nothing. The unlisted
  // addresses alias CONTROL and LAMBDA in their low bits, to catch a partial decode.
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
    check_register(7'h05, 16'h0000, 16'hFFFF, "unlisted address");
    check_register(7'h7F, 16'h0000, 16'hFFFF, "unlisted address");
    check_register(7'h00, 16'h0001, 16'hFFFF, "after packets for other nodes");
    check_register(7'h01, 16'h0000, 16'hFFFF, "after packets for other nodes");
  endtask

endmodule
