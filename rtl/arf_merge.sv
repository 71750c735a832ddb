// Output merge of the four lanes.
// Each lane's output beat is captured at the top's edge and pushed into the FIFO in lane order,
// so a gate leaves as lanes 0 to 3. The FIFO holds 14 beats, 13 in the ring and one in the output
// register, and the sequencer reserves four of them at every gate start; a reservation ends when
// its beat leaves on m_axis. Lane l's beat leaves 20 + 2l cycles after its gate decision, so with
// gates 8 cycles apart 10 beats are still reserved at a decision and 14 keep the gate rate.
module arf_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   lane_valid,
  input  logic [127:0] lane_data [4],
  input  logic [3:0]   lane_gate [4],
  input  logic [8:0]   lane_bin [4],
  input  logic         lane_last,

  input  logic         reserve,
  output logic         room,
  output logic         block_sent,

  output logic [127:0] m_axis_tdata,
  output logic [12:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int DEPTH = 13;
  localparam logic [3:0] CREDITS = 4'd14;
  localparam int WIDTH = 142;

  logic [3:0]       capture_clk;
  logic [WIDTH-1:0] capture [4];
  logic [3:0]       capture_valid;
  logic [1:0]       expected;
  logic             push;
  logic [WIDTH-1:0] push_beat;

  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] entry_load;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       count;
  logic             pop;
  logic             out_free;
  logic             beat_left;
  logic [WIDTH-1:0] head_beat;
  logic             out_clk;
  logic [WIDTH-1:0] out_beat;

  logic [3:0]       credits;

  // Lane capture
  // Only lane 3 carries the block's last gate, so the other lanes' capture holds a zero there.
  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    logic [WIDTH-1:0] stored;

    arf_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (lane_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[lane])
    );

    always_ff @(posedge capture_clk[lane]) begin
      stored <= {lane == 3 && lane_last, lane_gate[lane], lane_bin[lane], lane_data[lane]};
    end

    assign capture[lane] = stored;
  end

  assign push = capture_valid[expected];
  assign push_beat = capture[expected];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
      expected <= 2'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane]) begin
          capture_valid[lane] <= 1'b1;
        end else if (push && expected == lane[1:0]) begin
          capture_valid[lane] <= 1'b0;
        end
      end
      if (push) begin
        expected <= expected + 2'd1;
      end
    end
  end

  // FIFO ring
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [WIDTH-1:0] stored;

    assign entry_load[slot] = push && write_pointer == slot;

    arf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      stored <= push_beat;
    end

    assign entry[slot] = stored;
  end

  assign beat_left = m_axis_tvalid && m_axis_tready;
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign pop = out_free && count != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 4'(DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 4'(DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Output register
  arf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The ring has 13 entries, so the head is chosen by comparison and a stray pointer reads zero.
  always_comb begin
    head_beat = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_pointer == 4'(slot)) begin
        head_beat = entry[slot];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_beat <= head_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= count != 4'd0;
    end
  end

  assign m_axis_tdata = out_beat[127:0];
  // The output register has no reset, so the sideband is qualified to keep it known from reset on.
  assign m_axis_tuser = out_beat[140:128] & {13{m_axis_tvalid}};
  assign m_axis_tlast = out_beat[141] && m_axis_tvalid;
  assign block_sent = beat_left && m_axis_tlast;

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - (reserve ? 4'd4 : 4'd0) + {3'd0, beat_left};
    end
  end

  assign room = credits >= 4'd4;

  // Checks
  property fifo_no_overflow;
    @(posedge clk) disable iff (!rst_n) push |-> count < 4'(DEPTH) || pop;
  endproperty
  assert property (fifo_no_overflow);

  property reserve_with_room;
    @(posedge clk) disable iff (!rst_n) reserve |-> room;
  endproperty
  assert property (reserve_with_room);

  property credits_bounded;
    @(posedge clk) disable iff (!rst_n) credits <= CREDITS;
  endproperty
  assert property (credits_bounded);

  // Every beat held in the FIFO or the output register has its reservation.
  property stored_reserved;
    @(posedge clk) disable iff (!rst_n) 5'(count) + 5'(m_axis_tvalid) <= 5'(CREDITS - credits);
  endproperty
  assert property (stored_reserved);

  property capture_not_overwritten;
    @(posedge clk) disable iff (!rst_n) (lane_valid & capture_valid & ~(push ? 4'(1) << expected : 4'd0)) == 4'd0;
  endproperty
  assert property (capture_not_overwritten);

endmodule
