// Reciprocal of a loaded pivot for the Gauss-Jordan solver.
// We load the pivot along its own quadrant, take n = a^2 + b^2 on the shared multiplier, normalize
// n to a 16-bit mantissa, look up a seed and refine it by one Newton-Raphson step, then scale the
// conjugate by the refined inverse. The four multiplies borrow multiplier 0 in direct mode, so the
// chain runs from start to a registered result in ten cycles.
module arf_reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic signed [17:0] pivot_real,
  input  logic signed [17:0] pivot_imag,
  input  logic [15:0]        loading,

  output logic               direct,
  output logic signed [17:0] direct_a1,
  output logic signed [17:0] direct_a2,
  output logic signed [17:0] direct_b1,
  output logic signed [17:0] direct_b2,
  input  logic signed [36:0] product_a,
  input  logic signed [36:0] product_b,

  output logic signed [17:0] reciprocal_real,
  output logic signed [17:0] reciprocal_imag,
  output logic               done,
  output logic               underflow,
  output logic               load_saturated
);

  logic [8:0]         phase;
  logic               norm_clk;
  logic               seed_clk;
  logic               result_clk;
  logic signed [17:0] loaded_real;
  logic signed [17:0] loaded_imag;
  logic               loaded_real_saturated;
  logic               loaded_imag_saturated;

  logic [35:0]        norm;
  logic [5:0]         leading_zeros;
  logic [35:0]        norm_sum;
  logic [5:0]         norm_zeros;
  logic [3:0]         nibble;
  logic [15:0]        mantissa;
  logic [15:0]        seed;
  logic [15:0]        seed_held;
  logic               norm_zero;

  logic [31:0]        newton_product;
  logic [16:0]        newton_error;
  logic               newton_exact;
  logic               newton_exact_held;
  logic [17:0]        refine_rounded;
  logic [15:0]        inverse;

  logic [5:0]         scale_shift;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;
  logic               scaled_real_saturated;
  logic               scaled_imag_saturated;

  // Step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[7:0], start};
    end
  end

  // Loading along the pivot's quadrant
  function automatic logic signed [18:0] load_part(input logic signed [17:0] value, input logic [15:0] amount);
    logic signed [18:0] moved;
    if (value >= 0) begin
      moved = 19'(value) + 19'($unsigned(amount));
    end else begin
      moved = 19'(value) - 19'($unsigned(amount));
    end
    if (moved > 19'sd131071) begin
      return {1'b1, 18'sd131071};
    end else if (moved < -19'sd131072) begin
      return {1'b1, -18'sd131072};
    end else begin
      return {1'b0, moved[17:0]};
    end
  endfunction

  assign {loaded_real_saturated, loaded_real} = load_part(pivot_real, loading);
  assign {loaded_imag_saturated, loaded_imag} = load_part(pivot_imag, loading);
  assign load_saturated = start && (loaded_real_saturated || loaded_imag_saturated);

  // Squared magnitude and its leading zeros
  function automatic logic [5:0] nibble_zeros(input logic [3:1] value);
    if (value[3]) begin
      return 6'd0;
    end else if (value[2]) begin
      return 6'd1;
    end else if (value[1]) begin
      return 6'd2;
    end else begin
      return 6'd3;
    end
  endfunction

  assign norm_sum = 36'(product_a) + 36'(product_b);

  // Leading zeros by nibble, then the first nibble that holds a one
  always_comb begin
    norm_zeros = 6'd36;
    for (int k = 0; k < 9; k++) begin
      nibble = norm_sum[4 * k +: 4];
      if (nibble != '0) begin
        norm_zeros = 6'(4 * (8 - k)) + nibble_zeros(nibble[3:1]);
      end
    end
  end

  // Each step's registers load on one bit of the phase register.
  arf_clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm <= norm_sum;
    leading_zeros <= norm_zeros;
  end

  norm_gate_held: assert property (@(posedge clk) disable iff (!rst_n) !phase[1] |=> $stable({norm, leading_zeros}));

  // Mantissa and seed
  assign mantissa = 16'((norm << leading_zeros) >> 20);

  always_comb begin
    case (mantissa[14:9])
      6'd0: seed = 16'd65027;
      6'd1: seed = 16'd64035;
      6'd2: seed = 16'd63072;
      6'd3: seed = 16'd62137;
      6'd4: seed = 16'd61230;
      6'd5: seed = 16'd60349;
      6'd6: seed = 16'd59493;
      6'd7: seed = 16'd58661;
      6'd8: seed = 16'd57852;
      6'd9: seed = 16'd57065;
      6'd10: seed = 16'd56299;
      6'd11: seed = 16'd55553;
      6'd12: seed = 16'd54827;
      6'd13: seed = 16'd54120;
      6'd14: seed = 16'd53430;
      6'd15: seed = 16'd52758;
      6'd16: seed = 16'd52103;
      6'd17: seed = 16'd51463;
      6'd18: seed = 16'd50840;
      6'd19: seed = 16'd50231;
      6'd20: seed = 16'd49636;
      6'd21: seed = 16'd49056;
      6'd22: seed = 16'd48489;
      6'd23: seed = 16'd47934;
      6'd24: seed = 16'd47393;
      6'd25: seed = 16'd46863;
      6'd26: seed = 16'd46345;
      6'd27: seed = 16'd45839;
      6'd28: seed = 16'd45343;
      6'd29: seed = 16'd44858;
      6'd30: seed = 16'd44384;
      6'd31: seed = 16'd43919;
      6'd32: seed = 16'd43464;
      6'd33: seed = 16'd43018;
      6'd34: seed = 16'd42581;
      6'd35: seed = 16'd42153;
      6'd36: seed = 16'd41734;
      6'd37: seed = 16'd41323;
      6'd38: seed = 16'd40920;
      6'd39: seed = 16'd40524;
      6'd40: seed = 16'd40136;
      6'd41: seed = 16'd39756;
      6'd42: seed = 16'd39383;
      6'd43: seed = 16'd39016;
      6'd44: seed = 16'd38657;
      6'd45: seed = 16'd38304;
      6'd46: seed = 16'd37957;
      6'd47: seed = 16'd37617;
      6'd48: seed = 16'd37282;
      6'd49: seed = 16'd36954;
      6'd50: seed = 16'd36631;
      6'd51: seed = 16'd36314;
      6'd52: seed = 16'd36002;
      6'd53: seed = 16'd35696;
      6'd54: seed = 16'd35394;
      6'd55: seed = 16'd35098;
      6'd56: seed = 16'd34807;
      6'd57: seed = 16'd34521;
      6'd58: seed = 16'd34239;
      6'd59: seed = 16'd33961;
      6'd60: seed = 16'd33689;
      6'd61: seed = 16'd33420;
      6'd62: seed = 16'd33156;
      6'd63: seed = 16'd32896;
    endcase
  end

  arf_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_held <= seed;
    norm_zero <= norm == '0;
    scale_shift <= 6'd35 - leading_zeros;
  end

  seed_gate_held: assert property (@(posedge clk) disable iff (!rst_n) !phase[2] |=> $stable({seed_held, norm_zero, scale_shift}));

  // Newton-Raphson step
  // e = (2^32 - t) >> 15 equals the complement of t[31:15] plus one when t[14:0] is zero, so we
  // multiply by the complement and add the seed once more in the rounding sum.
  assign newton_product = product_a[31:0];
  assign newton_error = ~newton_product[31:15];
  assign newton_exact = newton_product[14:0] == '0;

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      newton_exact_held <= newton_exact;
    end
  end

  assign refine_rounded = 18'((product_a[33:0] + (newton_exact_held ? 34'(seed_held) : 34'd0) + 34'd32768) >> 16);
  assign inverse = refine_rounded > 18'd65535 ? 16'hffff : refine_rounded[15:0];

  // Multiplier requests
  always_comb begin
    direct = 1'b1;
    direct_a1 = loaded_real;
    direct_a2 = loaded_real;
    direct_b1 = loaded_imag;
    direct_b2 = loaded_imag;
    if (phase[2]) begin
      direct_a1 = 18'($unsigned(mantissa));
      direct_a2 = 18'($unsigned(seed));
      direct_b1 = '0;
      direct_b2 = '0;
    end else if (phase[4]) begin
      direct_a1 = 18'($unsigned(newton_error));
      direct_a2 = 18'($unsigned(seed_held));
      direct_b1 = '0;
      direct_b2 = '0;
    end else if (phase[6]) begin
      direct_a2 = 18'($unsigned(inverse));
      direct_b2 = -18'($unsigned(inverse));
    end else if (!start) begin
      direct = 1'b0;
    end
  end

  // Scaled conjugate
  function automatic logic signed [18:0] scale_part(input logic signed [36:0] product, input logic [5:0] shift);
    logic signed [47:0] widened;
    logic signed [47:0] shifted;
    logic signed [47:0] rounded;
    widened = 48'(product) <<< 11;
    shifted = widened >>> shift;
    rounded = (shifted + 48'sd1) >>> 1;
    if (rounded > 48'sd131071) begin
      return {1'b1, 18'sd131071};
    end else if (rounded < -48'sd131072) begin
      return {1'b1, -18'sd131072};
    end else begin
      return {1'b0, rounded[17:0]};
    end
  endfunction

  assign {scaled_real_saturated, scaled_real} = scale_part(product_a, scale_shift);
  assign {scaled_imag_saturated, scaled_imag} = scale_part(product_b, scale_shift);

  arf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (phase[8]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (norm_zero) begin
      reciprocal_real <= 18'sd131071;
      reciprocal_imag <= '0;
    end else begin
      reciprocal_real <= scaled_real;
      reciprocal_imag <= scaled_imag;
    end
  end

  result_gate_held: assert property (@(posedge clk) disable iff (!rst_n) !phase[8] |=> $stable({reciprocal_real, reciprocal_imag}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      underflow <= 1'b0;
    end else begin
      done <= phase[8];
      underflow <= phase[8] && (norm_zero || scaled_real_saturated || scaled_imag_saturated);
    end
  end

endmodule
