// Sum stage of the solver multiplier against the three-adder sum stage that it replaced

module multiplier_sum_proof (
  input logic               clk,
  input logic               rst_n,
  input logic               issue,
  input logic signed [17:0] x_real,
  input logic signed [17:0] x_imag,
  input logic signed [17:0] y_real,
  input logic signed [17:0] y_imag,
  input logic [1:0]         round_select,
  input logic               short_result,
  input logic               negate,
  input logic               accumulate,
  input logic [4:0]         destination,
  input logic               direct,
  input logic signed [17:0] direct_a1,
  input logic signed [17:0] direct_a2,
  input logic signed [17:0] direct_b1,
  input logic signed [17:0] direct_b2,
  input logic signed [17:0] addend_real,
  input logic signed [17:0] addend_imag,
  output logic              miss
);

  localparam logic [1:0] ROUND_13 = 2'd0;
  localparam logic [1:0] ROUND_15 = 2'd1;
  localparam logic signed [36:0] PRODUCT_LIMIT = 37'sd34359738368;

  // Multiplier under proof
  // The script cuts the product-stage registers, so the sum stage sees any value that they can hold.
  logic signed [17:0] result_real;
  logic signed [17:0] result_imag;
  logic               result_saturated;

  arf_complex_multiplier multiplier (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue              (issue),
    .x_real             (x_real),
    .x_imag             (x_imag),
    .y_real             (y_real),
    .y_imag             (y_imag),
    .round_select       (round_select),
    .short_result       (short_result),
    .negate             (negate),
    .accumulate         (accumulate),
    .destination        (destination),
    .direct             (direct),
    .direct_a1          (direct_a1),
    .direct_a2          (direct_a2),
    .direct_b1          (direct_b1),
    .direct_b2          (direct_b2),
    .addend_select      (),
    .addend_real        (addend_real),
    .addend_imag        (addend_imag),
    .product_a          (),
    .product_b          (),
    .result_valid       (),
    .result_destination (),
    .result_real        (result_real),
    .result_imag        (result_imag),
    .result_saturated   (result_saturated)
  );

  // Product bound
  // The range below holds for any 18-bit factor times any 19-bit one, so a wider factor stops the proof.
  if ($bits(multiplier.factor_ya) + $bits(multiplier.factor_xs) > 37
      || $bits(multiplier.factor_xa) + $bits(multiplier.factor_yd) > 37
      || $bits(multiplier.factor_xb) + $bits(multiplier.factor_ys) > 37) begin : wide_factors
    $error("factor widths allow products beyond 2^35");
  end

  // Reference sum stage
  // Typed from rtl/arf_complex_multiplier.sv at 71236e2^, the sum stage before commit 71236e2.
  function automatic logic signed [24:0] round_sum(input logic signed [37:0] sum, input logic [1:0] select);
    logic signed [25:0] halved;
    logic signed [25:0] incremented;
    if (select == ROUND_13) begin
      halved = 26'(sum >>> 12);
    end else if (select == ROUND_15) begin
      halved = 26'(sum >>> 14);
    end else begin
      halved = 26'(sum >>> 15);
    end
    incremented = halved + 26'sd1;
    return 25'(incremented >>> 1);
  endfunction

  function automatic logic signed [18:0] saturate(input logic signed [25:0] value, input logic short);
    logic signed [25:0] limit_high;
    logic signed [25:0] limit_low;
    if (short) begin
      limit_high = 26'sd32767;
      limit_low = -26'sd32768;
    end else begin
      limit_high = 26'sd131071;
      limit_low = -26'sd131072;
    end
    if (value > limit_high) begin
      return {1'b1, limit_high[17:0]};
    end else if (value < limit_low) begin
      return {1'b1, limit_low[17:0]};
    end else begin
      return {1'b0, value[17:0]};
    end
  endfunction

  function automatic logic signed [18:0] finish(input logic signed [37:0] sum, input logic signed [17:0] addend,
                                                input logic [1:0] select, input logic subtract, input logic short);
    logic signed [24:0] rounded;
    logic signed [25:0] value;
    rounded = round_sum(sum, select);
    if (subtract) begin
      value = 26'(addend) - 26'(rounded);
    end else begin
      value = 26'(addend) + 26'(rounded);
    end
    return saturate(value, short);
  endfunction

  logic signed [37:0] reference_sum_real;
  logic signed [37:0] reference_sum_imag;
  logic signed [17:0] reference_real;
  logic signed [17:0] reference_imag;
  logic               reference_saturated_real;
  logic               reference_saturated_imag;

  assign reference_sum_real = 38'(multiplier.product_k1) - 38'(multiplier.product_k3);
  assign reference_sum_imag = 38'(multiplier.product_k1) + 38'(multiplier.product_k2);
  assign {reference_saturated_real, reference_real} = finish(reference_sum_real, multiplier.product_addend_real,
                                                             multiplier.product_round, multiplier.product_negate,
                                                             multiplier.product_short);
  assign {reference_saturated_imag, reference_imag} = finish(reference_sum_imag, multiplier.product_addend_imag,
                                                             multiplier.product_round, multiplier.product_negate,
                                                             multiplier.product_short);

  // Reachable products
  logic reachable;
  logic equal;

  assign reachable = multiplier.product_k1 >= -PRODUCT_LIMIT && multiplier.product_k1 <= PRODUCT_LIMIT
                  && multiplier.product_k2 >= -PRODUCT_LIMIT && multiplier.product_k2 <= PRODUCT_LIMIT
                  && multiplier.product_k3 >= -PRODUCT_LIMIT && multiplier.product_k3 <= PRODUCT_LIMIT;

  // Equal results
  assign equal = result_real == reference_real
              && result_imag == reference_imag
              && multiplier.saturated_real == reference_saturated_real
              && multiplier.saturated_imag == reference_saturated_imag
              && result_saturated == (multiplier.product_valid && (reference_saturated_real || reference_saturated_imag));

  assign miss = reachable && !equal;

endmodule
