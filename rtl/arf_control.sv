// Core side of the register ring's two crossings.
// Control comes from the ring on one of two request lines. A transfer is taken when its request
// rises, acknowledged on its own line at once, and applied once its loading has been scaled, 17
// cycles later: enable and the clear mask at once, loading and output shift into the shadow that
// the next header takes. A request that is already up when the core leaves reset is answered
// without being taken, so only control sent after the release opens the input. Status goes back
// as a continuous series of snapshots on two lines the same way, each held until acknowledged.
module arf_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  control_req,
  input  logic [27:0] control_payload,
  output logic [1:0]  control_ack,
  output logic        control_needed,

  output logic [1:0]  status_req,
  output logic [42:0] status_payload,
  input  logic [1:0]  status_ack,

  input  logic [2:0]  lane_flags [4],
  input  logic        event_early_close,
  input  logic        event_orphan,
  input  logic        event_tlast_missing,
  input  logic        event_load_error,
  input  logic        event_header_dropped,
  input  logic        event_dropped,
  input  logic        cal_valid,
  input  logic        sine_valid,
  input  logic        block_sent,

  output logic        stream_enable,
  output logic [15:0] shadow_loading,
  output logic [2:0]  shadow_shift
);

  localparam logic [15:0] LOADING_SCALE = 16'd46341;

  // Request synchronizers hold true samples from the third edge after the release on. Status
  // waits until the ring can no longer take a snapshot on a request that the reset dropped: three
  // ring edges (120 ns) after the drop, 16 core cycles, and we wait 31.
  localparam logic [4:0] RELEASE_ANSWER = 5'd3;
  localparam logic [4:0] RELEASE_STATUS = 5'd31;

  logic [4:0]  release_count;
  logic        release_answer;
  logic        release_live;
  logic [1:0]  request_seen;
  logic [1:0]  request_taken;
  logic        request_any;
  logic [1:0]  ack_seen;
  logic        status_line;
  logic        landing;
  logic        landing_clk;
  logic [27:0] landed_payload;
  logic        scale_enable;
  logic        scale_clk;
  logic        scaling;
  logic [3:0]  scale_bit;
  logic [15:0] lambda;
  logic [15:0] scaled;
  logic [16:0] scale_sum;
  logic        apply;
  logic        apply_clk;
  logic        enable;
  logic [2:0]  lane_flags_q [4];
  logic [2:0]  lane_events;
  logic [7:0]  events;
  logic [7:0]  clear_mask;
  logic [7:0]  flags;
  logic        block_counted;
  logic        drop_counted;
  logic        count_enable;
  logic        count_clk;
  logic [15:0] blocks;
  logic [15:0] dropped;
  logic        snapshot;
  logic        shadow_enable;
  logic        snapshot_clk;

  // Release count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 5'd0;
    end else if (release_count != RELEASE_STATUS) begin
      release_count <= release_count + 5'd1;
    end
  end

  assign release_answer = release_count == RELEASE_ANSWER;
  assign release_live = release_count > RELEASE_ANSWER;

  // Control crossing
  for (genvar line = 0; line < 2; line++) begin : g_control_req
    arf_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (control_req[line]),
      .q     (request_seen[line])
    );
  end

  // One transfer at a time is taken, on the lower line if the two ever meet.
  assign request_taken[0] = release_live && request_seen[0] && !control_ack[0] && !scaling && !apply;
  assign request_taken[1] = release_live && request_seen[1] && !control_ack[1] && !scaling && !apply && !request_taken[0];
  assign landing = request_taken[0] || request_taken[1];
  assign request_any = request_seen[0] || request_seen[1];

  arf_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (landing),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  // The payload is held by the ring while its request is up, so the synchronized request qualifies it.
  always_ff @(posedge landing_clk) begin
    landed_payload <= control_payload;
  end

  // A request seen at the first true sample may have been sent before the release, with control
  // that misses writes made during the reset, so it is acknowledged and dropped. control_needed
  // then brings a resend.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_ack <= 2'b00;
    end else begin
      for (int line = 0; line < 2; line++) begin
        if ((release_answer && request_seen[line]) || request_taken[line]) begin
          control_ack[line] <= 1'b1;
        end else if (!request_seen[line]) begin
          control_ack[line] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
      control_needed <= 1'b1;
      enable <= 1'b0;
    end else begin
      apply <= scaling && scale_bit == 4'd15;
      if (apply) begin
        control_needed <= 1'b0;
        enable <= landed_payload[0];
      end
    end
  end

  assign stream_enable = enable && !control_needed;
  assign clear_mask = apply ? landed_payload[27:20] : 8'd0;

  // Loading scale
  // ld = (L * 46341 + 2^15) >> 16 is L / sqrt(2), rounded. A transfer has time to spare, so we
  // multiply serially from the lowest bit of 46341, one 16-bit add a cycle, and keep only the
  // bits at or above the current weight; the rounding half enters as the carry of the last step.
  assign lambda = landed_payload[19:4];
  assign scale_sum = {1'b0, scaled} + (LOADING_SCALE[scale_bit] ? {1'b0, lambda} : 17'd0) + {16'd0, scale_bit == 4'd15};

  // The gate opens on the synchronized request, which every landing needs, and in reset as the
  // shadow's does. request_seen and scaling are reset registers.
  assign scale_enable = request_any || scaling || !rst_n;

  arf_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaling <= 1'b0;
      scale_bit <= 4'd0;
      scaled <= 16'd0;
    end else if (landing) begin
      scaling <= 1'b1;
      scale_bit <= 4'd0;
      scaled <= 16'd0;
    end else if (scaling) begin
      scaling <= scale_bit != 4'd15;
      scale_bit <= scale_bit + 4'd1;
      scaled <= 16'(scale_sum >> 1);
    end
  end

  property scale_held;
    @(posedge clk) disable iff (!rst_n) !scale_enable |=> $stable({scaling, scale_bit, scaled});
  endproperty
  assert property (scale_held);

  // Control shadow
  // The gate also opens in reset, so the register sees a clock edge while the reset is low
  // even where a simulator models the asynchronous clear only on an edge of the reset net.
  assign shadow_enable = apply || !rst_n;

  arf_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_loading <= 16'd0;
      shadow_shift <= 3'd0;
    end else begin
      shadow_loading <= scaled;
      shadow_shift <= landed_payload[3:1];
    end
  end

  // Sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_flags_q[lane] <= 3'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_flags_q[lane] <= lane_flags[lane];
      end
    end
  end

  assign lane_events = lane_flags_q[0] | lane_flags_q[1] | lane_flags_q[2] | lane_flags_q[3];
  assign events = {event_header_dropped, event_load_error, event_tlast_missing, event_orphan, event_early_close, lane_events};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 8'd0;
      block_counted <= 1'b0;
      drop_counted <= 1'b0;
    end else begin
      flags <= (flags & ~clear_mask) | events;
      block_counted <= block_sent;
      drop_counted <= event_dropped;
    end
  end

  // Counters
  assign count_enable = block_counted || drop_counted || !rst_n;

  arf_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= 16'd0;
      dropped <= 16'd0;
    end else begin
      if (block_counted) begin
        blocks <= blocks + 16'd1;
      end
      if (drop_counted && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  property count_held;
    @(posedge clk) disable iff (!rst_n) !count_enable |=> $stable({blocks, dropped});
  endproperty
  assert property (count_held);

  // Status crossing
  for (genvar line = 0; line < 2; line++) begin : g_status_ack
    arf_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (status_ack[line]),
      .q     (ack_seen[line])
    );
  end

  // The gate stays closed in reset and after it until the ring has let go of any request that
  // the reset dropped, so the ring never takes a payload that is changing.
  assign snapshot = release_count == RELEASE_STATUS && status_req == 2'b00 && ack_seen == 2'b00;

  arf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_payload <= {dropped, blocks, !control_needed, sine_valid, cal_valid, flags};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 2'b00;
      status_line <= 1'b0;
    end else begin
      if (snapshot) begin
        status_line <= !status_line;
      end
      for (int line = 0; line < 2; line++) begin
        if (snapshot && status_line == 1'(line)) begin
          status_req[line] <= 1'b1;
        end else if (ack_seen[line]) begin
          status_req[line] <= 1'b0;
        end
      end
    end
  end

  // Checks
  property landed_once_per_request;
    @(posedge clk) disable iff (!rst_n) apply |=> !apply;
  endproperty
  assert property (landed_once_per_request);

  property control_payload_held;
    @(posedge clk) disable iff (!rst_n) request_any && $past(request_any) |-> $stable(control_payload);
  endproperty
  assert property (control_payload_held);

endmodule
