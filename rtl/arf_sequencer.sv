// Group sequencer: decides every solve start and gate start of the four lanes.
// A solve takes one of the two coefficient entries, which are kept in start order and released
// at the start of their group's last gate (7 or 15); solves started past the last group of an
// early-closed block are dropped from the tail. Solve starts reach lane l 4l cycles after lane 0 with
// fields held until the next solve, while gate starts reach it 2l cycles after lane 0 through a
// line in which every stage keeps the fields of its own pulse. We also hold the block size of the
// gates in flight and tell the distributor when they have drained, so that the size can change.
module arf_sequencer #(
  parameter int APPLY_MACS = 2
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       header_open,
  input  logic       header_size,
  input  logic       block_close,
  input  logic [7:0] close_groups,
  input  logic       gate_entered,
  input  logic       gate_written,
  input  logic       gate_written_last,
  input  logic       steps_done,
  input  logic       merge_room,

  output logic       buffer_room,
  output logic       header_clear,
  output logic       load_clear,
  output logic       merge_reserve,
  output logic       block_size,
  output logic       drained,

  output logic [3:0] solve_start,
  output logic [6:0] solve_group,
  output logic       solve_entry,
  output logic [3:0] gate_start,
  output logic [2:0] gate_slot [4],
  output logic [3:0] gate_index [4],
  output logic [3:0] gate_entry,
  output logic       gate_last
);

  // A solve reads the steering registers up to lane cycle 40, and lane 3 sees its start 13 cycles
  // after the decision. A header decided 54 cycles after the last solve reaches lane 3's steering
  // register two cycles later, at its cycle 41.
  localparam logic [7:0] HEADER_AGE = 8'd54;
  // Lane 3 has P complete at its cycle 120, 134 cycles after the decision.
  localparam logic [7:0] LOAD_AGE = 8'd134;
  localparam logic [7:0] SOLVE_INTERVAL = 8'd121;
  // Gate starts reach lane 3 6 cycles sooner after its solve start than lane 0, so a group's
  // first gate waits 127 cycles for its solve and lane 3 still starts it at solve cycle 121.
  localparam logic [6:0] SOLVE_READY = 7'd127;
  localparam logic [6:0] BUFFER_GATES = 7'd63;
  localparam logic [2:0] GATE_SPACING = 3'd7;
  // Lane 3's output beat is on its port 23 cycles after the gate decision.
  localparam logic [4:0] OUTPUT_AGE = 5'd24;
  localparam int LINE = 7;

  logic [7:0]  solve_next;
  logic [7:0]  block_groups;
  logic        steps_pending;
  logic [7:0]  solve_age;
  logic        solves_started;
  logic        solve_go;
  logic        new_entry;

  logic [1:0]  entry_count;
  logic        entry_head;
  logic [6:0]  entry_age [2];
  logic        entry_ready;
  logic [1:0]  discard;
  logic        release_entry;

  logic        size_change;
  logic [6:0]  gates_entered;
  logic [6:0]  gates_written;
  logic [6:0]  gates_started;
  logic [6:0]  gates_buffered;
  logic [2:0]  gate_gap;
  logic [4:0]  output_age;
  logic        group_last_written;
  logic        group_last_started;
  logic        gate_go;
  logic [7:0]  last_mark;

  logic [2:0]  decided_slot;
  logic [3:0]  decided_index;
  logic        decided_entry;
  logic        decided_last;

  logic [12:0]     solve_line;
  logic [LINE-1:0] gate_line;
  logic [2:0]      line_slot [LINE];
  logic [3:0]      line_index [LINE];
  logic            line_entry [LINE];
  logic            line_last [LINE];

  // Solve decision
  assign solves_started = solve_next >= block_groups;
  assign solve_go = !solves_started && !steps_pending && solve_age >= SOLVE_INTERVAL && entry_count != 2'd2 && !block_close && !header_open;
  assign new_entry = entry_count == 2'd0 ? entry_head : !entry_head;

  assign header_clear = solves_started && !steps_pending && solve_age >= HEADER_AGE;
  assign load_clear = solves_started && !steps_pending && solve_age >= LOAD_AGE;

  // Gate decision
  // The buffer room is registered: a gate enters at most every 8 cycles, so the count cannot rise
  // between the flop and its use, and a gate started meanwhile only delays the next sample by a cycle.
  assign gates_buffered = gates_entered - gates_started;
  assign entry_ready = entry_age[entry_head] >= SOLVE_READY;
  assign gate_go = gates_written != gates_started && entry_count != 2'd0 && entry_ready && merge_room && gate_gap == 3'd0;
  assign merge_reserve = gate_go;

  assign group_last_written = block_size ? gates_written[3:0] == 4'd15 : gates_written[2:0] == 3'd7;
  assign group_last_started = block_size ? gates_started[3:0] == 4'd15 : gates_started[2:0] == 3'd7;
  assign release_entry = gate_go && group_last_started;

  // Solves of groups past the block's last are dropped; they are the newest entries.
  assign discard = block_close && solve_next > close_groups ? 2'(solve_next - close_groups) : 2'd0;

  // Block size and drain
  // A header of the other size is taken only once drained, and the gate numbering restarts at 0.
  assign size_change = header_open && header_size != block_size;
  assign drained = gates_started == gates_entered && output_age >= OUTPUT_AGE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_size <= 1'b0;
    end else if (header_open) begin
      block_size <= header_size;
    end
  end

  // Block and solve state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_next <= 8'd0;
      block_groups <= 8'd0;
      steps_pending <= 1'b0;
      solve_age <= 8'd255;
    end else begin
      if (header_open) begin
        solve_next <= 8'd0;
      end else if (solve_go) begin
        solve_next <= solve_next + 8'd1;
      end

      if (header_open) begin
        block_groups <= 8'd128;
      end else if (block_close) begin
        block_groups <= close_groups;
      end

      if (header_open) begin
        steps_pending <= 1'b1;
      end else if (steps_done) begin
        steps_pending <= 1'b0;
      end

      if (solve_go) begin
        solve_age <= 8'd1;
      end else if (solve_age != 8'd255) begin
        solve_age <= solve_age + 8'd1;
      end
    end
  end

  // Coefficient entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      entry_head <= 1'b0;
      entry_age[0] <= 7'd127;
      entry_age[1] <= 7'd127;
    end else begin
      entry_count <= entry_count + {1'b0, solve_go} - {1'b0, release_entry} - discard;
      if (release_entry) begin
        entry_head <= !entry_head;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (solve_go && new_entry == entry[0]) begin
          entry_age[entry] <= 7'd1;
        end else if (entry_age[entry] != 7'd127) begin
          entry_age[entry] <= entry_age[entry] + 7'd1;
        end
      end
    end
  end

  // Gate counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_entered <= 7'd0;
      buffer_room <= 1'b1;
      gates_written <= 7'd0;
      gates_started <= 7'd0;
      gate_gap <= 3'd0;
      output_age <= 5'd31;
      last_mark <= 8'd0;
    end else begin
      if (size_change) begin
        gates_entered <= 7'd0;
      end else if (gate_entered) begin
        gates_entered <= gates_entered + 7'd1;
      end
      buffer_room <= gates_buffered < BUFFER_GATES;
      if (size_change) begin
        gates_written <= 7'd0;
      end else if (gate_written) begin
        gates_written <= gates_written + 7'd1;
      end
      if (size_change) begin
        gates_started <= 7'd0;
      end else if (gate_go) begin
        gates_started <= gates_started + 7'd1;
      end

      if (gate_go) begin
        gate_gap <= GATE_SPACING;
      end else if (gate_gap != 3'd0) begin
        gate_gap <= gate_gap - 3'd1;
      end

      if (gate_go) begin
        output_age <= 5'd1;
      end else if (output_age != 5'd31) begin
        output_age <= output_age + 5'd1;
      end

      for (int slot = 0; slot < 8; slot++) begin
        if (gate_written && gate_written_last && gates_written[5:3] == slot[2:0]) begin
          last_mark[slot] <= 1'b1;
        end else if (release_entry && gates_started[5:3] == slot[2:0]) begin
          last_mark[slot] <= 1'b0;
        end
      end
    end
  end

  // Fields of the gate decided now
  assign decided_slot = gates_started[5:3];
  assign decided_index = block_size ? gates_started[3:0] : {1'b0, gates_started[2:0]};
  assign decided_entry = entry_head;
  assign decided_last = group_last_started && last_mark[gates_started[5:3]];

  // Solve line and held solve fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_line <= 13'd0;
    end else begin
      solve_line <= {solve_line[11:0], solve_go};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_group <= 7'd0;
      solve_entry <= 1'b0;
    end else if (solve_go) begin
      solve_group <= solve_next[6:0];
      solve_entry <= new_entry;
    end
  end

  assign solve_start = {solve_line[12], solve_line[8], solve_line[4], solve_line[0]};

  // Gate line
  // Each stage takes the fields together with the pulse, so a pulse never meets a later gate's fields.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_line <= '0;
      for (int stage = 0; stage < LINE; stage++) begin
        line_slot[stage] <= 3'd0;
        line_index[stage] <= 4'd0;
        line_entry[stage] <= 1'b0;
        line_last[stage] <= 1'b0;
      end
    end else begin
      gate_line <= {gate_line[LINE-2:0], gate_go};
      if (gate_go) begin
        line_slot[0] <= decided_slot;
        line_index[0] <= decided_index;
        line_entry[0] <= decided_entry;
        line_last[0] <= decided_last;
      end
      for (int stage = 1; stage < LINE; stage++) begin
        if (gate_line[stage - 1]) begin
          line_slot[stage] <= line_slot[stage - 1];
          line_index[stage] <= line_index[stage - 1];
          line_entry[stage] <= line_entry[stage - 1];
          line_last[stage] <= line_last[stage - 1];
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_gate_tap
    assign gate_start[lane] = gate_line[2 * lane];
    assign gate_slot[lane] = line_slot[2 * lane];
    assign gate_index[lane] = line_index[2 * lane];
    assign gate_entry[lane] = line_entry[2 * lane];
  end

  assign gate_last = line_last[6];

  // Checks
  property entries_bounded;
    @(posedge clk) disable iff (!rst_n) entry_count <= 2'd2 && {1'b0, discard} + {1'b0, release_entry} <= {1'b0, entry_count};
  endproperty
  assert property (entries_bounded);

  // A sample is written only into a slot whose earlier gate has been started.
  property slot_started_before_entry;
    @(posedge clk) disable iff (!rst_n) gate_entered |-> gates_buffered < 7'd64;
  endproperty
  assert property (slot_started_before_entry);

  property slot_started_before_write;
    @(posedge clk) disable iff (!rst_n) gate_written |-> 7'(gates_written - gates_started) < 7'd64;
  endproperty
  assert property (slot_started_before_write);

  property gate_after_entry;
    @(posedge clk) disable iff (!rst_n) gate_written |-> 7'(gates_entered - gates_written) != 7'd0;
  endproperty
  assert property (gate_after_entry);

  property last_on_group_end;
    @(posedge clk) disable iff (!rst_n) gate_written && gate_written_last |-> group_last_written;
  endproperty
  assert property (last_on_group_end);

  // Nothing of the earlier size is left when the size changes.
  property size_change_drained;
    @(posedge clk) disable iff (!rst_n) size_change |-> drained && gates_written == gates_started && entry_count == 2'd0 && last_mark == 8'd0;
  endproperty
  assert property (size_change_drained);

  for (genvar distance = 1; distance <= 7; distance++) begin : g_spacing_check
    property gate_starts_apart;
      @(posedge clk) disable iff (!rst_n) gate_go |-> !$past(gate_go, distance);
    endproperty
    assert property (gate_starts_apart);
  end

  // Each lane's tap presents, with its pulse, the fields decided for that gate 2l+1 cycles before.
  for (genvar lane = 0; lane < 4; lane++) begin : g_tap_check
    property tap_fields_decided;
      @(posedge clk) disable iff (!rst_n) gate_start[lane] |->
        $past(gate_go, 2 * lane + 1) &&
        {gate_slot[lane], gate_index[lane], gate_entry[lane], line_last[2 * lane]} ==
          $past({decided_slot, decided_index, decided_entry, decided_last}, 2 * lane + 1);
    endproperty
    assert property (tap_fields_decided);
  end

  // Gate spacing, pacing and lane offsets are built for two apply MACs
  if (APPLY_MACS != 2) begin : g_apply_macs
    $fatal(1, "APPLY_MACS = %0d, but gate spacing, sample pacing and lane offsets are built for 2", APPLY_MACS);
  end

endmodule
