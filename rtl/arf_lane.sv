// Lane partition: spectrum buffer, steering, solver, coefficient store and apply of the bins f = l mod 4.
// Every input is captured by a flop at the edge and every output leaves a flop. A sample and the fields
// of a start are captured only with their valid, so they hold still while the lane uses them, and a
// header goes straight into the steering's own register, so it never meets a sample waiting for the
// buffer. The calibration and sine buses are captured only in the cycle before their use.
module arf_lane #(
  parameter int APPLY_MACS = 2
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic [127:0] in_data,
  input  logic         smp_valid,
  input  logic [2:0]   smp_slot,
  input  logic [2:0]   smp_gate,
  input  logic         hdr_valid,
  input  logic         step_valid,
  input  logic [3:0]   step_index,
  input  logic [31:0]  sine_data,
  input  logic [63:0]  cal_north,
  input  logic [63:0]  cal_south,

  input  logic         solve_start,
  input  logic [8:0]   solve_bin,
  input  logic         solve_entry,
  input  logic [15:0]  solve_loading,
  input  logic [2:0]   solve_shift,

  input  logic         gate_start,
  input  logic [2:0]   gate_slot,
  input  logic [3:0]   gate_index,
  input  logic         gate_entry,
  input  logic         gate_last,

  output logic [9:0]   sine_addr,
  output logic         flag_underflow,
  output logic         flag_solve_sat,
  output logic         flag_out_sat,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_gate,
  output logic [8:0]   out_bin,
  output logic         out_last
);

  logic                         smp_valid_q;
  logic [2:0]                   smp_slot_q;
  logic [2:0]                   smp_gate_q;
  logic [127:0]                 in_data_q;
  logic                         step_valid_q;
  logic [3:0]                   step_index_q;
  logic [31:0]                  sine_data_q;
  logic [63:0]                  cal_north_q;
  logic [63:0]                  cal_south_q;
  logic                         solve_start_q;
  logic [8:0]                   solve_bin_q;
  logic                         solve_entry_q;
  logic [15:0]                  solve_loading_q;
  logic [2:0]                   solve_shift_q;
  logic                         gate_start_q;
  logic [2:0]                   gate_slot_q;
  logic [3:0]                   gate_index_q;
  logic                         gate_entry_q;
  logic                         gate_last_q;
  logic                         input_enable;
  logic                         input_clk;
  logic                         solve_field_clk;
  logic                         gate_field_clk;
  logic                         calibration_capture;
  logic                         calibration_clk;
  logic                         sine_capture;
  logic                         sine_clk;

  logic                         sample_valid;
  logic                         sample_word;
  logic [63:0]                  sample_data;
  logic [6:0]                   solve_cycle;
  logic [3:0][31:0]             base_phasor;
  logic [11:0][31:0]            step_phasor;
  logic                         matrix_write;
  logic [15:0][35:0]            matrix;
  logic                         pivot_underflow;
  logic                         solve_saturation;
  logic                         coefficient_reading;
  logic                         coefficient_entry;
  logic [APPLY_MACS-1:0][3:0]   coefficient_index;
  logic [APPLY_MACS-1:0][35:0]  coefficient;
  logic [8:0]                   entry_bin;
  logic [2:0]                   entry_shift;
  logic                         output_saturation;
  logic [1:0]                   entry_ready;

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // Edge capture
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      step_valid_q <= 1'b0;
      solve_start_q <= 1'b0;
      gate_start_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      step_valid_q <= step_valid;
      solve_start_q <= solve_start;
      gate_start_q <= gate_start;
    end
  end

  // Calibration words and sine data
  // The solver reads the calibration words only in solve cycles 8 to 11, and the steering takes the
  // sine data only with a step valid or in those cycles, so each capture opens in the cycle before a
  // use alone. The enables decode the solve cycle counter and the step valid, both reset registers.
  assign calibration_capture = solve_cycle >= 7'd7 && solve_cycle <= 7'd10;
  assign sine_capture = step_valid || calibration_capture;

  arf_clock_gate u_calibration_gate (
    .clk         (core_clk),
    .enable      (calibration_capture),
    .test_enable (scan_en),
    .gated_clk   (calibration_clk)
  );

  always_ff @(posedge calibration_clk) begin
    cal_north_q <= cal_north;
    cal_south_q <= cal_south;
  end

  arf_clock_gate u_sine_gate (
    .clk         (core_clk),
    .enable      (sine_capture),
    .test_enable (scan_en),
    .gated_clk   (sine_clk)
  );

  always_ff @(posedge sine_clk) begin
    step_index_q <= step_index;
    sine_data_q <= sine_data;
  end

  // Every use reads a word captured in the cycle before, as a free-running capture would hold it.
  calibration_fresh: assert property (@(posedge core_clk) disable iff (!rst_n) solve_cycle >= 7'd8 && solve_cycle <= 7'd11 |-> $past(calibration_capture));
  sine_fresh: assert property (@(posedge core_clk) disable iff (!rst_n) step_valid_q || (solve_cycle >= 7'd8 && solve_cycle <= 7'd11) |-> $past(sine_capture));

  // The sample waits here for the buffer, so it is captured with its valid only.
  // The valids and starts come from reset registers in the top.
  assign input_enable = smp_valid;

  arf_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data_q <= in_data;
    smp_slot_q <= smp_slot;
    smp_gate_q <= smp_gate;
  end

  input_held: assert property (@(posedge core_clk) disable iff (!rst_n) !input_enable |=> $stable({in_data_q, smp_slot_q, smp_gate_q}));

  // Solve fields
  arf_clock_gate u_solve_field_gate (
    .clk         (core_clk),
    .enable      (solve_start),
    .test_enable (scan_en),
    .gated_clk   (solve_field_clk)
  );

  always_ff @(posedge solve_field_clk) begin
    solve_bin_q <= solve_bin;
    solve_entry_q <= solve_entry;
    solve_loading_q <= solve_loading;
    solve_shift_q <= solve_shift;
  end

  solve_held: assert property (@(posedge core_clk) disable iff (!rst_n) !solve_start |=> $stable({solve_bin_q, solve_entry_q, solve_loading_q, solve_shift_q}));

  // Gate fields
  arf_clock_gate u_gate_field_gate (
    .clk         (core_clk),
    .enable      (gate_start),
    .test_enable (scan_en),
    .gated_clk   (gate_field_clk)
  );

  always_ff @(posedge gate_field_clk) begin
    gate_slot_q <= gate_slot;
    gate_index_q <= gate_index;
    gate_entry_q <= gate_entry;
    gate_last_q <= gate_last;
  end

  gate_held: assert property (@(posedge core_clk) disable iff (!rst_n) !gate_start |=> $stable({gate_slot_q, gate_index_q, gate_entry_q, gate_last_q}));

  // Spectrum buffer
  arf_spectrum_buffer u_buffer (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (smp_valid_q),
    .write_slot  (smp_slot_q),
    .write_gate  (smp_gate_q),
    .write_data  (in_data_q),
    .read_start  (gate_start_q),
    .read_slot   (gate_slot_q),
    .read_gate   (gate_index_q[2:0]),
    .read_valid  (sample_valid),
    .read_word   (sample_word),
    .read_data   (sample_data)
  );

  // Steering
  arf_steering u_steering (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .header_valid (hdr_valid),
    .header_data  (in_data),
    .step_valid   (step_valid_q),
    .step_index   (step_index_q),
    .sine_data    (sine_data_q),
    .solve_start  (solve_start_q),
    .solve_cycle  (solve_cycle),
    .bin          (solve_bin_q),
    .sine_addr    (sine_addr),
    .base_phasor  (base_phasor),
    .step_phasor  (step_phasor)
  );

  // Solver
  arf_solver u_solver (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .solve_start     (solve_start_q),
    .loading         (solve_loading_q),
    .cal_north       (cal_north_q),
    .cal_south       (cal_south_q),
    .base_phasor     (base_phasor),
    .step_phasor     (step_phasor),
    .solve_cycle     (solve_cycle),
    .matrix_write    (matrix_write),
    .matrix          (matrix),
    .pivot_underflow (pivot_underflow),
    .saturation      (solve_saturation)
  );

  // Coefficient entries
  arf_coefficient_store #(
    .READ_PORTS (APPLY_MACS)
  ) u_store (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .write            (matrix_write),
    .write_entry      (solve_entry_q),
    .write_matrix     (matrix),
    .write_bin        (solve_bin_q),
    .write_shift      (solve_shift_q),
    .read_entry       (coefficient_entry),
    .read_index       (coefficient_index),
    .read_coefficient (coefficient),
    .read_bin         (entry_bin),
    .read_shift       (entry_shift)
  );

  // Apply
  arf_apply #(
    .APPLY_MACS (APPLY_MACS)
  ) u_apply (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .gate_index          (gate_index_q),
    .gate_entry          (gate_entry_q),
    .gate_last           (gate_last_q),
    .sample_valid        (sample_valid),
    .sample_word         (sample_word),
    .sample_data         (sample_data),
    .coefficient_reading (coefficient_reading),
    .coefficient_entry   (coefficient_entry),
    .coefficient_index   (coefficient_index),
    .coefficient         (coefficient),
    .entry_bin           (entry_bin),
    .entry_shift         (entry_shift),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .out_gate            (out_gate),
    .out_bin             (out_bin),
    .out_last            (out_last),
    .out_saturated       (output_saturation)
  );

  // Status events
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_underflow <= 1'b0;
      flag_solve_sat <= 1'b0;
      flag_out_sat <= 1'b0;
    end else begin
      flag_underflow <= pivot_underflow;
      flag_solve_sat <= solve_saturation;
      flag_out_sat <= output_saturation;
    end
  end

  // Checks
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_ready <= 2'b00;
    end else if (matrix_write) begin
      entry_ready[solve_entry_q] <= 1'b1;
    end else if (solve_start_q) begin
      entry_ready[solve_entry_q] <= 1'b0;
    end
  end

  apply_macs_range: assert property (@(posedge core_clk) APPLY_MACS >= 1 && APPLY_MACS <= 2);

  // The apply takes a gate every 16 / APPLY_MACS cycles.
  for (genvar distance = 1; distance < 16 / APPLY_MACS; distance++) begin : g_spacing_check
    gate_starts_apart: assert property (@(posedge core_clk) disable iff (!rst_n) gate_start_q |-> !$past(gate_start_q, distance));
  end
  coefficient_ready: assert property (@(posedge core_clk) disable iff (!rst_n) gate_start_q |-> entry_ready[gate_entry_q]);
  coefficient_stable: assert property (@(posedge core_clk) disable iff (!rst_n) matrix_write |-> !(coefficient_reading && coefficient_entry == solve_entry_q));

endmodule
