// Group sequencer: decides every solve start and gate start of the four lanes.
// A solve takes one of the two coefficient entries, which are kept in start order and released
// at the start of their group's gate 7; solves started past the last group of an early-closed block
// are dropped from the tail. Start pulses leave through a 13-stage line so lane l sees them 4l cycles
// after lane 0, while the fields are held in one register until the next start.
module arf_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       header_open,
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

  output logic [3:0] solve_start,
  output logic [6:0] solve_group,
  output logic       solve_entry,
  output logic [3:0] gate_start,
  output logic [2:0] gate_slot,
  output logic [3:0] gate_index,
  output logic       gate_entry,
  output logic       gate_last
);

  // A solve reads the steering registers up to lane cycle 40, and lane 3 sees its start 13 cycles
  // after the decision; a header decided 53 cycles after the last solve reaches lane 3 at its cycle 41.
  localparam logic [7:0] HEADER_AGE = 8'd53;
  // Lane 3 has P complete at its cycle 120, 134 cycles after the decision.
  localparam logic [7:0] LOAD_AGE = 8'd134;
  localparam logic [7:0] SOLVE_INTERVAL = 8'd121;
  localparam logic [6:0] SOLVE_READY = 7'd121;
  localparam logic [6:0] BUFFER_GATES = 7'd63;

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

  logic [6:0]  gates_entered;
  logic [6:0]  gates_written;
  logic [6:0]  gates_started;
  logic [6:0]  gates_buffered;
  logic [3:0]  gate_gap;
  logic        gate_go;
  logic [7:0]  last_mark;

  logic [12:0] solve_line;
  logic [12:0] gate_line;

  // Solve decision
  assign solves_started = solve_next >= block_groups;
  assign solve_go = !solves_started && !steps_pending && solve_age >= SOLVE_INTERVAL && entry_count != 2'd2 && !block_close && !header_open;
  assign new_entry = entry_count == 2'd0 ? entry_head : !entry_head;

  assign header_clear = solves_started && !steps_pending && solve_age >= HEADER_AGE;
  assign load_clear = solves_started && !steps_pending && solve_age >= LOAD_AGE;

  // Gate decision
  // The buffer room is registered: sends are 4 cycles apart, so the count cannot rise between the
  // flop and its use, and a gate started meanwhile only delays the next sample by a cycle.
  assign gates_buffered = gates_entered - gates_started;
  assign entry_ready = entry_age[entry_head] >= SOLVE_READY;
  assign gate_go = gates_written != gates_started && entry_count != 2'd0 && entry_ready && merge_room && gate_gap == 4'd0;
  assign release_entry = gate_go && gates_started[2:0] == 3'd7;
  assign merge_reserve = gate_go;

  // Solves of groups past the block's last are dropped; they are the newest entries.
  assign discard = block_close && solve_next > close_groups ? 2'(solve_next - close_groups) : 2'd0;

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
      gate_gap <= 4'd0;
      last_mark <= 8'd0;
    end else begin
      if (gate_entered) begin
        gates_entered <= gates_entered + 7'd1;
      end
      buffer_room <= gates_buffered < BUFFER_GATES;
      if (gate_written) begin
        gates_written <= gates_written + 7'd1;
      end
      if (gate_go) begin
        gates_started <= gates_started + 7'd1;
      end

      if (gate_go) begin
        gate_gap <= 4'd15;
      end else if (gate_gap != 4'd0) begin
        gate_gap <= gate_gap - 4'd1;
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

  // Start lines and held fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_line <= 13'd0;
      gate_line <= 13'd0;
    end else begin
      solve_line <= {solve_line[11:0], solve_go};
      gate_line <= {gate_line[11:0], gate_go};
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_slot <= 3'd0;
      gate_index <= 4'd0;
      gate_entry <= 1'b0;
      gate_last <= 1'b0;
    end else if (gate_go) begin
      gate_slot <= gates_started[5:3];
      gate_index <= {1'b0, gates_started[2:0]};
      gate_entry <= entry_head;
      gate_last <= gates_started[2:0] == 3'd7 && last_mark[gates_started[5:3]];
    end
  end

  assign solve_start = {solve_line[12], solve_line[8], solve_line[4], solve_line[0]};
  assign gate_start = {gate_line[12], gate_line[8], gate_line[4], gate_line[0]};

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

  property last_on_gate_seven;
    @(posedge clk) disable iff (!rst_n) gate_written && gate_written_last |-> gates_written[2:0] == 3'd7;
  endproperty
  assert property (last_on_gate_seven);

endmodule
