// Calibration store, sine table and their fixed slot schedule.
// Each solve start runs one slot count: lane l's sine addresses (captured from its port) and its
// calibration words are read in slots 4l+4 to 4l+7, so that lane l's input flops hold them in its
// cycles 8 to 11. The 12 step phasors of a block are read right after its header, and
// load beats become writes; the sequencer keeps all three apart, and the checks below confirm it.
module arf_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         solve_start,
  input  logic [6:0]   solve_group,
  input  logic [9:0]   lane_sine_addr [4],

  input  logic         hdr_valid,
  input  logic [127:0] lane_data,

  input  logic         load_write,
  input  logic         load_sine,
  input  logic [10:0]  load_index,
  input  logic [127:0] beat_data,

  output logic [31:0]  sine_data,
  output logic         step_valid,
  output logic [3:0]   step_index,
  output logic         steps_done,
  output logic [63:0]  cal_north,
  output logic [63:0]  cal_south
);

  logic [9:0]   sine_addr_q [4];
  logic [4:0]   slot;
  logic [1:0]   lane_select;
  logic [3:0]   cal_slot;
  logic         lane_request;
  logic         cal_request;

  logic         slope_clk;
  logic [6:0]   step_slope [4];
  logic         step_active;
  logic [3:0]   step_count;
  logic [1:0]   step_channel;
  logic [1:0]   step_multiple;
  logic [6:0]   step_base;
  logic [6:0]   step_phase;

  logic         load_clk;
  logic [127:0] load_data;
  logic [5:0]   sine_write_beat;
  logic         sine_write_active;
  logic [1:0]   sine_write_entry;
  logic         sine_write_request;
  logic         sine_wdata_clk;
  logic [3:0]   cal_write_request;

  logic         sine_enable;
  logic         sine_write;
  logic [7:0]   sine_address;
  logic [31:0]  sine_wdata;
  logic [31:0]  sine_rdata;
  logic [1:0]   quadrant [3];
  logic [2:0]   phasor_read;
  logic [2:0]   phasor_step;
  logic [3:0]   phasor_index [3];
  logic [15:0]  table_cos;
  logic [15:0]  table_sin;
  logic [15:0]  negated_cos;
  logic [15:0]  negated_sin;
  logic [31:0]  phasor;
  logic         sine_data_clk;

  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [8:0]   bank_address [8];
  logic [63:0]  bank_rdata [8];
  logic [2:0]   cal_read;
  logic [1:0]   cal_bank [3];
  logic         cal_out_clk;
  logic [63:0]  north_word;
  logic [63:0]  south_word;

  // Lane sine addresses
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sine_addr_q[lane] <= lane_sine_addr[lane];
    end
  end

  // Solve slot count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'd0;
    end else if (solve_start) begin
      slot <= 5'd1;
    end else if (slot != 5'd0 && slot != 5'd23) begin
      slot <= slot + 5'd1;
    end else begin
      slot <= 5'd0;
    end
  end

  assign lane_select = 2'((slot - 5'd4) >> 2);
  assign cal_slot = 4'(slot - 5'd4);
  assign lane_request = slot >= 5'd4 && slot <= 5'd19;
  assign cal_request = slot >= 5'd4 && slot <= 5'd19;

  // Step phase sequence
  // Step phase slope*512*k has its low 9 bits clear, so its table address is (slope*k mod 128) << 3.
  // hdr_valid is a reset register of the distributor.
  arf_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      step_slope[channel] <= lane_data[32 * channel +: 7];
    end
  end

  property slope_held;
    @(posedge clk) disable iff (!rst_n) !hdr_valid |=> $stable({step_slope[0], step_slope[1], step_slope[2], step_slope[3]});
  endproperty
  assert property (slope_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_count <= 4'd0;
      step_channel <= 2'd0;
      step_multiple <= 2'd1;
    end else if (hdr_valid) begin
      step_active <= 1'b1;
      step_count <= 4'd0;
      step_channel <= 2'd0;
      step_multiple <= 2'd1;
    end else if (step_active) begin
      step_active <= step_count != 4'd11;
      step_count <= step_count + 4'd1;
      if (step_multiple == 2'd3) begin
        step_multiple <= 2'd1;
        step_channel <= step_channel + 2'd1;
      end else begin
        step_multiple <= step_multiple + 2'd1;
      end
    end
  end

  assign step_base = step_slope[step_channel];

  always_comb begin
    case (step_multiple)
      2'd2: step_phase = {step_base[5:0], 1'b0};
      2'd3: step_phase = step_base + {step_base[5:0], 1'b0};
      default: step_phase = step_base;
    endcase
  end

  // Load data
  arf_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_write),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= beat_data;
  end

  // A sine beat writes its four entries over the next four cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_write_active <= 1'b0;
      sine_write_entry <= 2'd0;
      sine_write_beat <= 6'd0;
    end else if (load_write && load_sine) begin
      sine_write_active <= 1'b1;
      sine_write_entry <= 2'd0;
      sine_write_beat <= load_index[5:0];
    end else if (sine_write_active) begin
      sine_write_active <= sine_write_entry != 2'd3;
      sine_write_entry <= sine_write_entry + 2'd1;
    end
  end

  assign sine_write_request = sine_write_active;

  // Sine table port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_enable <= 1'b0;
      sine_write <= 1'b0;
    end else begin
      sine_enable <= lane_request || step_active || sine_write_request;
      sine_write <= sine_write_request;
    end
  end

  // Sine write data
  arf_clock_gate u_sine_wdata_gate (
    .clk         (clk),
    .enable      (sine_write_request),
    .test_enable (scan_en),
    .gated_clk   (sine_wdata_clk)
  );

  always_ff @(posedge sine_wdata_clk) begin
    sine_wdata <= load_data[32 * sine_write_entry +: 32];
  end

  property sine_wdata_held;
    @(posedge clk) disable iff (!rst_n) !sine_write_request |=> $stable(sine_wdata);
  endproperty
  assert property (sine_wdata_held);

  always_ff @(posedge clk) begin
    if (sine_write_request) begin
      sine_address <= {sine_write_beat, sine_write_entry};
    end else if (step_active) begin
      sine_address <= {step_phase[4:0], 3'd0};
      quadrant[0] <= step_phase[6:5];
      phasor_index[0] <= step_count;
    end else if (lane_request) begin
      sine_address <= sine_addr_q[lane_select][7:0];
      quadrant[0] <= sine_addr_q[lane_select][9:8];
    end
  end

  arf_sram_256x32 u_sine (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (sine_enable),
    .write   (sine_write),
    .addr    (sine_address),
    .wdata   (sine_wdata),
    .rdata   (sine_rdata)
  );

  // Phasor pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_read <= 3'd0;
      phasor_step <= 3'd0;
    end else begin
      phasor_read <= {phasor_read[1:0], lane_request || step_active};
      phasor_step <= {phasor_step[1:0], step_active};
    end
  end

  always_ff @(posedge clk) begin
    quadrant[1] <= quadrant[0];
    quadrant[2] <= quadrant[1];
    phasor_index[1] <= phasor_index[0];
    phasor_index[2] <= phasor_index[1];
  end

  // Quadrant rotation
  // Negation saturates, so a loaded -1.0 turns into the largest positive value.
  assign table_cos = sine_rdata[15:0];
  assign table_sin = sine_rdata[31:16];
  assign negated_cos = table_cos == 16'h8000 ? 16'h7fff : 16'd0 - table_cos;
  assign negated_sin = table_sin == 16'h8000 ? 16'h7fff : 16'd0 - table_sin;

  always_comb begin
    case (quadrant[2])
      2'd1: phasor = {table_cos, negated_sin};
      2'd2: phasor = {negated_sin, negated_cos};
      2'd3: phasor = {negated_cos, table_sin};
      default: phasor = {table_sin, table_cos};
    endcase
  end

  arf_clock_gate u_sine_data_gate (
    .clk         (clk),
    .enable      (phasor_read[2]),
    .test_enable (scan_en),
    .gated_clk   (sine_data_clk)
  );

  always_ff @(posedge sine_data_clk) begin
    sine_data <= phasor;
  end

  property sine_data_held;
    @(posedge clk) disable iff (!rst_n) !phasor_read[2] |=> $stable(sine_data);
  endproperty
  assert property (sine_data_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_index <= 4'd0;
    end else begin
      step_valid <= phasor_step[2];
      if (phasor_step[2]) begin
        step_index <= phasor_index[2];
      end
    end
  end

  assign steps_done = step_valid && step_index == 4'd11;

  // Calibration banks
  // A calibration beat writes segment s = fa >> 9 into banks 2s and 2s+1 at word fa mod 512.
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      cal_write_request[pair] = load_write && !load_sine && load_index[10:9] == pair[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 8'd0;
      bank_write <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank] <= cal_write_request[bank / 2] || (cal_request && cal_slot[1:0] == bank[1:0]);
        bank_write[bank] <= cal_write_request[bank / 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (cal_write_request[bank / 2]) begin
        bank_address[bank] <= load_index[8:0];
      end else if (cal_request && cal_slot[1:0] == bank[1:0]) begin
        bank_address[bank] <= {solve_group, cal_slot[3:2]};
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    arf_sram_512x64 u_cal (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (bank_enable[bank]),
      .write   (bank_write[bank]),
      .addr    (bank_address[bank]),
      .wdata   (load_data[64 * (bank % 2) +: 64]),
      .rdata   (bank_rdata[bank])
    );
  end

  // Calibration read buses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_read <= 3'd0;
    end else begin
      cal_read <= {cal_read[1:0], cal_request};
    end
  end

  always_ff @(posedge clk) begin
    cal_bank[0] <= cal_slot[1:0];
    cal_bank[1] <= cal_bank[0];
    cal_bank[2] <= cal_bank[1];
  end

  assign north_word = bank_rdata[{1'b0, cal_bank[2]}];
  assign south_word = bank_rdata[{1'b1, cal_bank[2]}];

  arf_clock_gate u_cal_out_gate (
    .clk         (clk),
    .enable      (cal_read[2]),
    .test_enable (scan_en),
    .gated_clk   (cal_out_clk)
  );

  always_ff @(posedge cal_out_clk) begin
    cal_north <= north_word;
    cal_south <= south_word;
  end

  // Checks
  property sine_one_request;
    @(posedge clk) disable iff (!rst_n) (32'(lane_request) + 32'(step_active) + 32'(sine_write_request)) <= 1;
  endproperty
  assert property (sine_one_request);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_check
    property bank_one_request;
      @(posedge clk) disable iff (!rst_n) !(cal_write_request[bank / 2] && cal_request && cal_slot[1:0] == 2'(bank % 4));
    endproperty
    assert property (bank_one_request);
  end

endmodule
