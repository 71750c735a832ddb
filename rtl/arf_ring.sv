// Register ring node on ring_clk.
// Every valid byte is forwarded one cycle later; bytes are counted in packets of four (command,
// hop, low, high) from the ring reset. A packet with hop 0 is ours: a read replaces the two data
// bytes with the register, a write lands after the fourth byte. Control goes to the core in
// four-phase transfers with a held payload, on two request lines in turn, each with its own
// acknowledge, so an acknowledge can only complete the transfer that it answers. Status comes back
// the same way.
module arf_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [1:0]  control_req,
  output logic [27:0] control_payload,
  input  logic [1:0]  control_ack,
  input  logic        control_needed,

  input  logic [1:0]  status_req,
  input  logic [42:0] status_payload,
  output logic [1:0]  status_ack
);

  localparam logic [6:0] ADDRESS_CONTROL = 7'h00;
  localparam logic [6:0] ADDRESS_LAMBDA = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_BLOCKS = 7'h03;
  localparam logic [6:0] ADDRESS_DROPPED = 7'h04;
  localparam logic [6:0] ADDRESS_REVISION = 7'h05;

  // Synchronizers hold true samples from the second edge after the release on.
  localparam logic [1:0] RELEASE_ANSWER = 2'd2;
  localparam logic [1:0] RELEASE_LIVE = 2'd3;

  logic [1:0]  byte_count;
  logic [7:0]  command;
  logic        answer;
  logic [7:0]  write_low;
  logic        register_write;
  logic [15:0] write_value;
  logic [15:0] read_value;
  logic [7:0]  read_high;
  logic [15:0] revision;
  logic [7:0]  out_byte;

  logic [3:0]  control;
  logic [15:0] lambda;
  logic [7:0]  clear_mask;
  logic        control_write;
  logic        status_write;
  logic        pending;
  logic [1:0]  release_count;
  logic        release_answer;
  logic        release_live;
  logic [1:0]  ack_seen;
  logic        needed_seen;
  logic        control_line;
  logic        launch;
  logic        launch_clk;

  logic [1:0]  request_seen;
  logic [1:0]  request_taken;
  logic        request_any;
  logic        snapshot;
  logic        snapshot_enable;
  logic        snapshot_clk;
  logic [42:0] status_snapshot;

  // Packet bytes
  assign register_write = ring_in_valid && byte_count == 2'd3 && answer && command[7];
  assign write_value = {ring_in_data, write_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 2'd0;
      command <= 8'd0;
      answer <= 1'b0;
      write_low <= 8'd0;
    end else if (ring_in_valid) begin
      byte_count <= byte_count + 2'd1;
      if (byte_count == 2'd0) begin
        command <= ring_in_data;
      end
      if (byte_count == 2'd1) begin
        answer <= ring_in_data == 8'd0;
      end
      if (byte_count == 2'd2) begin
        write_low <= ring_in_data;
      end
    end
  end

  // The value comes from tie cells that synthesis keeps, so each bit has its own multiplexer input
  // for a metal-only change.
  arf_revision_ties u_revision (
    .value (revision)
  );

  always_comb begin
    case (command[6:0])
      ADDRESS_CONTROL: read_value = {12'd0, control};
      ADDRESS_LAMBDA: read_value = lambda;
      ADDRESS_STATUS: read_value = {5'd0, status_snapshot[10:0]};
      ADDRESS_BLOCKS: read_value = status_snapshot[26:11];
      ADDRESS_DROPPED: read_value = status_snapshot[42:27];
      ADDRESS_REVISION: read_value = revision;
      default: read_value = 16'd0;
    endcase
  end

  // The hop count is forwarded less one, so 0 becomes 255.
  always_comb begin
    out_byte = ring_in_data;
    if (byte_count == 2'd1) begin
      out_byte = ring_in_data - 8'd1;
    end else if (byte_count == 2'd2 && answer && !command[7]) begin
      out_byte = read_value[7:0];
    end else if (byte_count == 2'd3 && answer && !command[7]) begin
      out_byte = read_high;
    end
  end

  // The high byte is taken with the low one, so a status snapshot that lands between the two data
  // bytes can never tear a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_high <= 8'd0;
    end else if (ring_in_valid && byte_count == 2'd2) begin
      read_high <= read_value[15:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_byte;
      end
    end
  end

  // Registers
  assign control_write = register_write && (command[6:0] == ADDRESS_CONTROL || command[6:0] == ADDRESS_LAMBDA || command[6:0] == ADDRESS_STATUS);
  assign status_write = register_write && command[6:0] == ADDRESS_STATUS;

  // Only CONTROL, LAMBDA and STATUS are writable. The ports show nothing of a transfer that a write
  // elsewhere would start, so we check here that such a write never marks one pending.
  property other_write_starts_nothing;
    @(posedge clk) disable iff (!rst_n)
      register_write && command[6:0] != ADDRESS_CONTROL && command[6:0] != ADDRESS_LAMBDA
        && command[6:0] != ADDRESS_STATUS |=> pending == $past(pending && !launch);
  endproperty
  assert property (other_write_starts_nothing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 4'b0001;
      lambda <= 16'd0;
    end else if (register_write) begin
      if (command[6:0] == ADDRESS_CONTROL) begin
        control <= write_value[3:0];
      end
      if (command[6:0] == ADDRESS_LAMBDA) begin
        lambda <= write_value;
      end
    end
  end

  // Release count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 2'd0;
    end else if (release_count != RELEASE_LIVE) begin
      release_count <= release_count + 2'd1;
    end
  end

  assign release_answer = release_count == RELEASE_ANSWER;
  assign release_live = release_count == RELEASE_LIVE;

  // Control crossing
  // We send once after our own reset, after every control write, and while the core asks for it.
  for (genvar line = 0; line < 2; line++) begin : g_control_ack
    arf_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (control_ack[line]),
      .q     (ack_seen[line])
    );
  end

  arf_sync u_control_needed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (control_needed),
    .q     (needed_seen)
  );

  // A launch waits for true acknowledge samples, so an acknowledge that the core raised for a
  // transfer before our reset has been seen to fall first.
  assign launch = release_live && (pending || needed_seen) && control_req == 2'b00 && ack_seen == 2'b00;

  arf_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    control_payload <= {clear_mask, lambda, control};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
      clear_mask <= 8'd0;
      control_req <= 2'b00;
      control_line <= 1'b0;
    end else begin
      if (control_write) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end

      if (status_write && launch) begin
        clear_mask <= write_value[7:0];
      end else if (status_write) begin
        clear_mask <= clear_mask | write_value[7:0];
      end else if (launch) begin
        clear_mask <= 8'd0;
      end

      if (launch) begin
        control_line <= !control_line;
      end
      for (int line = 0; line < 2; line++) begin
        if (launch && control_line == 1'(line)) begin
          control_req[line] <= 1'b1;
        end else if (ack_seen[line]) begin
          control_req[line] <= 1'b0;
        end
      end
    end
  end

  // Status crossing
  for (genvar line = 0; line < 2; line++) begin : g_status_req
    arf_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (status_req[line]),
      .q     (request_seen[line])
    );
  end

  assign request_taken[0] = release_live && request_seen[0] && !status_ack[0];
  assign request_taken[1] = release_live && request_seen[1] && !status_ack[1] && !request_taken[0];
  assign snapshot = request_taken[0] || request_taken[1];
  assign request_any = request_seen[0] || request_seen[1];

  // Open in reset as well, for the same reason as the control shadow's gate in the core.
  assign snapshot_enable = snapshot || !rst_n;

  arf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The core holds the snapshot while its request is up, so the synchronized request qualifies it.
  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_snapshot <= 43'd0;
    end else begin
      status_snapshot <= status_payload;
    end
  end

  // A request seen at the first true sample may be one that the core dropped and replaced while we
  // were in reset, with its payload changing, so it is acknowledged and not taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 2'b00;
    end else begin
      for (int line = 0; line < 2; line++) begin
        if ((release_answer && request_seen[line]) || request_taken[line]) begin
          status_ack[line] <= 1'b1;
        end else if (!request_seen[line]) begin
          status_ack[line] <= 1'b0;
        end
      end
    end
  end

  // Checks
  property status_payload_held;
    @(posedge clk) disable iff (!rst_n) request_any && $past(request_any) |-> $stable(status_payload);
  endproperty
  assert property (status_payload_held);

endmodule
