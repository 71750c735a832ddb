// Solver of one lane: builds H from calibration and steering, inverts it and hands over P.
// A solve runs a fixed schedule counted from solve_start. Multiplier 0 forms the steering products
// while multiplier 1 turns the calibration words into H in place, then each pivot takes a ten-cycle
// reciprocal on multiplier 0 followed by three scale, nine elimination and three column products
// spread over both multipliers. Pivots follow every 16 cycles, with the next reciprocal starting as
// soon as its diagonal element is final, and the finished matrix is copied out in one cycle.
module arf_solver (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              solve_start,
  input  logic [15:0]       loading,
  input  logic [63:0]       cal_north,
  input  logic [63:0]       cal_south,
  input  logic [3:0][31:0]  base_phasor,
  input  logic [11:0][31:0] step_phasor,

  output logic [6:0]        solve_cycle,
  output logic              matrix_write,
  output logic [15:0][35:0] matrix,
  output logic              pivot_underflow,
  output logic              saturation
);

  localparam logic [6:0] LAST_CYCLE = 7'd120;
  localparam logic [6:0] COPY_CYCLE = 7'd91;
  localparam logic [6:0] LATEST_COPY = 7'd119;

  localparam logic X_MATRIX = 1'b0;
  localparam logic X_BASE = 1'b1;

  localparam logic [2:0] Y_MATRIX = 3'd0;
  localparam logic [2:0] Y_RECIPROCAL = 3'd1;
  localparam logic [2:0] Y_BASE = 3'd2;
  localparam logic [2:0] Y_STEP = 3'd3;
  localparam logic [2:0] Y_STEERING = 3'd4;

  localparam logic [1:0] ROUND_13 = 2'd0;
  localparam logic [1:0] ROUND_15 = 2'd1;
  localparam logic [1:0] ROUND_16 = 2'd2;

  localparam logic [4:0] TO_STEERING = 5'b10000;

  typedef struct packed {
    logic       valid;
    logic       x_source;
    logic [3:0] x_index;
    logic [2:0] y_source;
    logic [3:0] y_index;
    logic [1:0] round;
    logic       short_result;
    logic       negate;
    logic       accumulate;
    logic [4:0] destination;
  } operation_t;

  localparam operation_t IDLE = '0;

  logic [6:0]         cycle_count;
  logic [6:0]         frame_offset;
  logic [2:0]         frame;
  logic [3:0]         frame_step;
  logic [1:0]         pivot;
  logic [1:0]         reciprocal_pivot;
  logic               pivot_products;
  logic               reciprocal_start;
  logic               reciprocal_write;
  logic               calibration_load;
  logic [1:0]         calibration_bank;

  operation_t         operation [2];
  logic [35:0]        x_operand [2];
  logic [35:0]        y_operand [2];
  logic [4:0]         addend_select [2];
  logic [35:0]        addend [2];
  logic signed [36:0] product_a [2];
  logic signed [36:0] product_b [2];
  logic               result_valid [2];
  logic [4:0]         result_destination [2];
  logic signed [17:0] result_real [2];
  logic signed [17:0] result_imag [2];
  logic               result_saturated [2];

  logic               direct;
  logic signed [17:0] direct_a1;
  logic signed [17:0] direct_a2;
  logic signed [17:0] direct_b1;
  logic signed [17:0] direct_b2;
  logic [35:0]        diagonal;
  logic signed [17:0] reciprocal_real;
  logic signed [17:0] reciprocal_imag;
  logic               reciprocal_done;
  logic               load_saturated;

  logic [15:0][35:0]  element;
  logic [15:0]        element_enable;
  logic [15:0]        element_clk;
  logic [15:0][35:0]  element_next;
  logic               steering_enable;
  logic               steering_clk;
  logic [31:0]        steering;

  // Solve cycle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (solve_start) begin
      cycle_count <= 7'd1;
    end else if (cycle_count == LAST_CYCLE) begin
      cycle_count <= '0;
    end else if (cycle_count != '0) begin
      cycle_count <= cycle_count + 7'd1;
    end
  end

  assign solve_cycle = cycle_count;

  // Pivot frames of 16 cycles from cycle 16
  assign frame_offset = cycle_count - 7'd16;
  assign frame = frame_offset[6:4];
  assign frame_step = frame_offset[3:0];
  assign pivot = 2'(frame - 3'd1);
  assign reciprocal_pivot = frame[1:0];
  assign pivot_products = cycle_count >= 7'd32 && cycle_count < 7'd96 && frame_step <= 4'd8;
  assign reciprocal_start = cycle_count >= 7'd16 && cycle_count < 7'd80 && frame_step == 4'd6;
  assign reciprocal_write = cycle_count >= 7'd32 && cycle_count < 7'd96 && frame_step == 4'd0;
  assign calibration_load = cycle_count >= 7'd8 && cycle_count <= 7'd11;
  assign calibration_bank = cycle_count[1:0];
  assign matrix_write = cycle_count == COPY_CYCLE;

  // Operation builders
  function automatic logic [3:0] index(input logic [1:0] row, input logic [1:0] column);
    return {row, column};
  endfunction

  // Step index 3c + k - 1 back to channel c
  function automatic logic [1:0] step_channel(input logic [3:0] step);
    if (step >= 4'd9) begin
      return 2'd3;
    end else if (step >= 4'd6) begin
      return 2'd2;
    end else if (step >= 4'd3) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  function automatic operation_t steer(input logic [3:0] step);
    operation_t op;
    op = IDLE;
    op.valid = 1'b1;
    op.x_source = X_BASE;
    op.x_index = {2'd0, step_channel(step)};
    op.y_source = Y_STEP;
    op.y_index = step;
    op.round = ROUND_15;
    op.short_result = 1'b1;
    op.destination = TO_STEERING;
    return op;
  endfunction

  function automatic operation_t response(input logic [1:0] channel, input logic [1:0] segment, input logic [2:0] source);
    operation_t op;
    op = IDLE;
    op.valid = 1'b1;
    op.x_source = X_MATRIX;
    op.x_index = index(channel, segment);
    op.y_source = source;
    op.y_index = {2'd0, channel};
    op.round = ROUND_16;
    op.destination = {1'b0, index(channel, segment)};
    return op;
  endfunction

  function automatic operation_t steered_response(input logic [3:0] step);
    logic [1:0] channel;
    logic [1:0] segment;
    channel = step_channel(step);
    segment = 2'(step - 4'(3 * channel) + 4'd1);
    return response(channel, segment, Y_STEERING);
  endfunction

  function automatic operation_t scale(input logic [1:0] k, input logic [1:0] column_offset);
    operation_t op;
    op = IDLE;
    op.valid = 1'b1;
    op.x_source = X_MATRIX;
    op.x_index = index(k, k + column_offset);
    op.y_source = Y_RECIPROCAL;
    op.round = ROUND_13;
    op.destination = {1'b0, index(k, k + column_offset)};
    return op;
  endfunction

  function automatic operation_t column(input logic [1:0] k, input logic [1:0] row_offset);
    operation_t op;
    op = IDLE;
    op.valid = 1'b1;
    op.x_source = X_MATRIX;
    op.x_index = index(k + row_offset, k);
    op.y_source = Y_RECIPROCAL;
    op.round = ROUND_13;
    op.negate = 1'b1;
    op.destination = {1'b0, index(k + row_offset, k)};
    return op;
  endfunction

  function automatic operation_t eliminate(input logic [1:0] k, input logic [1:0] row_offset, input logic [1:0] column_offset);
    operation_t op;
    op = IDLE;
    op.valid = 1'b1;
    op.x_source = X_MATRIX;
    op.x_index = index(k + row_offset, k);
    op.y_source = Y_MATRIX;
    op.y_index = index(k, k + column_offset);
    op.round = ROUND_13;
    op.negate = 1'b1;
    op.accumulate = 1'b1;
    op.destination = {1'b0, index(k + row_offset, k + column_offset)};
    return op;
  endfunction

  // Schedule
  // Multiplier 0 forms e_ck in cycles 9 to 20, and multiplier 1 uses each one three cycles later
  // from the steering register. Pivot k's products start when its reciprocal lands (cycle 32 + 16k),
  // and multiplier 0 stays free in the cycles its next reciprocal needs (steps 6, 9, 11 and 13).
  always_comb begin
    operation[0] = IDLE;
    operation[1] = IDLE;
    if (cycle_count >= 7'd9 && cycle_count <= 7'd20) begin
      operation[0] = steer(4'(cycle_count - 7'd9));
    end else if (cycle_count == 7'd21) begin
      operation[0] = response(2'd3, 2'd0, Y_BASE);
    end
    if (cycle_count >= 7'd9 && cycle_count <= 7'd11) begin
      operation[1] = response(2'(cycle_count - 7'd9), 2'd0, Y_BASE);
    end else if (cycle_count >= 7'd12 && cycle_count <= 7'd23) begin
      operation[1] = steered_response(4'(cycle_count - 7'd12));
    end
    if (pivot_products) begin
      case (frame_step)
        4'd0: begin
          operation[0] = scale(pivot, 2'd1);
          operation[1] = scale(pivot, 2'd2);
        end
        4'd1: begin
          operation[0] = scale(pivot, 2'd3);
        end
        4'd2: begin
          operation[1] = column(pivot, 2'd1);
        end
        4'd3: begin
          operation[0] = eliminate(pivot, 2'd1, 2'd1);
          operation[1] = eliminate(pivot, 2'd1, 2'd2);
        end
        4'd4: begin
          operation[0] = eliminate(pivot, 2'd1, 2'd3);
          operation[1] = eliminate(pivot, 2'd2, 2'd1);
        end
        4'd5: begin
          operation[0] = eliminate(pivot, 2'd2, 2'd2);
          operation[1] = eliminate(pivot, 2'd2, 2'd3);
        end
        4'd6: begin
          operation[1] = eliminate(pivot, 2'd3, 2'd1);
        end
        4'd7: begin
          operation[0] = eliminate(pivot, 2'd3, 2'd2);
          operation[1] = eliminate(pivot, 2'd3, 2'd3);
        end
        4'd8: begin
          operation[0] = column(pivot, 2'd2);
          operation[1] = column(pivot, 2'd3);
        end
        default: begin
        end
      endcase
    end
  end

  // Multipliers
  function automatic logic [35:0] widen(input logic [31:0] value);
    return {{2{value[31]}}, value[31:16], {2{value[15]}}, value[15:0]};
  endfunction

  // Operand sources: only multiplier 0 forms steering products, and only multiplier 1 uses them.
  function automatic logic [31:0] step_value(input logic [3:0] step);
    if (step < 4'd12) begin
      return step_phasor[step];
    end else begin
      return '0;
    end
  endfunction

  always_comb begin
    if (operation[0].x_source == X_BASE) begin
      x_operand[0] = widen(base_phasor[operation[0].x_index[1:0]]);
    end else begin
      x_operand[0] = element[operation[0].x_index];
    end
    case (operation[0].y_source)
      Y_RECIPROCAL: y_operand[0] = {reciprocal_imag, reciprocal_real};
      Y_BASE: y_operand[0] = widen(base_phasor[operation[0].y_index[1:0]]);
      Y_STEP: y_operand[0] = widen(step_value(operation[0].y_index));
      default: y_operand[0] = element[operation[0].y_index];
    endcase
  end

  always_comb begin
    x_operand[1] = element[operation[1].x_index];
    case (operation[1].y_source)
      Y_RECIPROCAL: y_operand[1] = {reciprocal_imag, reciprocal_real};
      Y_BASE: y_operand[1] = widen(base_phasor[operation[1].y_index[1:0]]);
      Y_STEERING: y_operand[1] = widen(steering);
      default: y_operand[1] = element[operation[1].y_index];
    endcase
  end

  for (genvar m = 0; m < 2; m++) begin : g_multiplier

    assign addend[m] = element[addend_select[m][3:0]];

    arf_complex_multiplier u_multiplier (
      .clk                (clk),
      .rst_n              (rst_n),
      .issue              (operation[m].valid),
      .x_real             (x_operand[m][17:0]),
      .x_imag             (x_operand[m][35:18]),
      .y_real             (y_operand[m][17:0]),
      .y_imag             (y_operand[m][35:18]),
      .round_select       (operation[m].round),
      .short_result       (operation[m].short_result),
      .negate             (operation[m].negate),
      .accumulate         (operation[m].accumulate),
      .destination        (operation[m].destination),
      .direct             (m == 0 ? direct : 1'b0),
      .direct_a1          (direct_a1),
      .direct_a2          (direct_a2),
      .direct_b1          (direct_b1),
      .direct_b2          (direct_b2),
      .addend_select      (addend_select[m]),
      .addend_real        (addend[m][17:0]),
      .addend_imag        (addend[m][35:18]),
      .product_a          (product_a[m]),
      .product_b          (product_b[m]),
      .result_valid       (result_valid[m]),
      .result_destination (result_destination[m]),
      .result_real        (result_real[m]),
      .result_imag        (result_imag[m]),
      .result_saturated   (result_saturated[m])
    );
  end

  // Reciprocal
  assign diagonal = element[index(reciprocal_pivot, reciprocal_pivot)];

  arf_reciprocal u_reciprocal (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (reciprocal_start),
    .pivot_real      (diagonal[17:0]),
    .pivot_imag      (diagonal[35:18]),
    .loading         (loading),
    .direct          (direct),
    .direct_a1       (direct_a1),
    .direct_a2       (direct_a2),
    .direct_b1       (direct_b1),
    .direct_b2       (direct_b2),
    .product_a       (product_a[0]),
    .product_b       (product_b[0]),
    .reciprocal_real (reciprocal_real),
    .reciprocal_imag (reciprocal_imag),
    .done            (reciprocal_done),
    .underflow       (pivot_underflow),
    .load_saturated  (load_saturated)
  );

  // Steering register
  assign steering_enable = result_valid[0] && result_destination[0] == TO_STEERING;

  arf_clock_gate u_steering_gate (
    .clk         (clk),
    .enable      (steering_enable),
    .test_enable (scan_en),
    .gated_clk   (steering_clk)
  );

  always_ff @(posedge steering_clk) begin
    steering <= {result_imag[0][15:0], result_real[0][15:0]};
  end

  // Matrix elements, row channel and column segment while building H
  for (genvar w = 0; w < 16; w++) begin : g_element
    localparam logic [1:0] ROW = 2'(w / 4);
    localparam logic [1:0] COLUMN = 2'(w % 4);
    logic calibration_hit;
    logic reciprocal_hit;
    logic [1:0] multiplier_hit;
    logic [63:0] bank_word;
    logic [31:0] calibration_word;

    // Bank b in cycle 8 + b holds segments b[1] (north) and 2 + b[1] (south) of channels 2 b[0] and 2 b[0] + 1
    assign bank_word = COLUMN[1] ? cal_south : cal_north;
    assign calibration_word = ROW[0] ? bank_word[63:32] : bank_word[31:0];
    assign calibration_hit = calibration_load && calibration_bank == {COLUMN[0], ROW[1]};
    assign reciprocal_hit = reciprocal_write && 4'(w) == index(pivot, pivot);
    assign multiplier_hit[0] = result_valid[0] && result_destination[0] == 5'(w);
    assign multiplier_hit[1] = result_valid[1] && result_destination[1] == 5'(w);
    assign element_enable[w] = calibration_hit || reciprocal_hit || multiplier_hit[0] || multiplier_hit[1];

    always_comb begin
      if (calibration_hit) begin
        element_next[w] = widen(calibration_word);
      end else if (reciprocal_hit) begin
        element_next[w] = {reciprocal_imag, reciprocal_real};
      end else if (multiplier_hit[0]) begin
        element_next[w] = {result_imag[0], result_real[0]};
      end else begin
        element_next[w] = {result_imag[1], result_real[1]};
      end
    end

    arf_clock_gate u_element_gate (
      .clk         (clk),
      .enable      (element_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (element_clk[w])
    );

    logic [35:0] value;

    always_ff @(posedge element_clk[w]) begin
      value <= element_next[w];
    end

    assign element[w] = value;
  end

  assign matrix = element;
  assign saturation = result_saturated[0] || result_saturated[1] || load_saturated;

  // Checks
  solver_idle_at_start: assert property (@(posedge clk) disable iff (!rst_n) solve_start |-> cycle_count == '0);
  solve_deadline: assert property (@(posedge clk) disable iff (!rst_n) matrix_write |-> cycle_count <= LATEST_COPY);
  reciprocal_slot_free: assert property (@(posedge clk) disable iff (!rst_n) !(direct && operation[0].valid));
  reciprocal_in_time: assert property (@(posedge clk) disable iff (!rst_n) reciprocal_write |-> reciprocal_done);

endmodule
