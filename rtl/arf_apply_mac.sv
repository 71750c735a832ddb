// Complex multiply-accumulate of the apply: P[s][c] X_c summed exactly over the four channels.
// We use three products (k1 = xr (pr + pi), k2 = pr (xi - xr), k3 = pi (xr + xi)) with the pre-adds
// in the operand stage, accumulate in the next stage and round the finished sum to Q1.15.
module arf_apply_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue,
  input  logic        first,
  input  logic        last,
  input  logic [1:0]  segment,
  input  logic [2:0]  shift,
  input  logic [35:0] coefficient,
  input  logic [31:0] sample,

  output logic        result_valid,
  output logic [1:0]  result_segment,
  output logic [31:0] result,
  output logic        result_saturated
);

  logic signed [17:0] coefficient_real;
  logic signed [17:0] coefficient_imag;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;

  logic signed [15:0] factor_xr;
  logic signed [18:0] factor_ps;
  logic signed [17:0] factor_pr;
  logic signed [16:0] factor_xd;
  logic signed [17:0] factor_pi;
  logic signed [16:0] factor_xs;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [1:0]         operand_segment;
  logic [2:0]         operand_shift;

  logic signed [34:0] product_k1;
  logic signed [34:0] product_k2;
  logic signed [34:0] product_k3;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_segment;
  logic [2:0]         product_shift;

  logic               sum_clk;
  logic signed [36:0] sum_real;
  logic signed [36:0] sum_imag;
  logic               sum_last;
  logic [1:0]         sum_segment;
  logic [2:0]         sum_shift;

  logic signed [15:0] rounded_real;
  logic signed [15:0] rounded_imag;
  logic               saturated_real;
  logic               saturated_imag;

  assign coefficient_real = coefficient[17:0];
  assign coefficient_imag = coefficient[35:18];
  assign sample_real = sample[15:0];
  assign sample_imag = sample[31:16];

  // Operand stage
  always_ff @(posedge clk) begin
    factor_xr <= sample_real;
    factor_ps <= 19'(coefficient_real) + 19'(coefficient_imag);
    factor_pr <= coefficient_real;
    factor_xd <= 17'(sample_imag) - 17'(sample_real);
    factor_pi <= coefficient_imag;
    factor_xs <= 17'(sample_real) + 17'(sample_imag);
    operand_first <= first;
    operand_last <= last;
    operand_segment <= segment;
    operand_shift <= shift;
  end

  // Product stage
  always_ff @(posedge clk) begin
    product_k1 <= factor_xr * factor_ps;
    product_k2 <= factor_pr * factor_xd;
    product_k3 <= factor_pi * factor_xs;
    product_first <= operand_first;
    product_last <= operand_last;
    product_segment <= operand_segment;
    product_shift <= operand_shift;
  end

  // Accumulate stage
  arf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (product_first) begin
      sum_real <= 37'(product_k1) - 37'(product_k3);
      sum_imag <= 37'(product_k1) + 37'(product_k2);
    end else begin
      sum_real <= sum_real + 37'(product_k1) - 37'(product_k3);
      sum_imag <= sum_imag + 37'(product_k1) + 37'(product_k2);
    end
    sum_segment <= product_segment;
    sum_shift <= product_shift;
  end

  sum_held: assert property (@(posedge clk) disable iff (!rst_n) !product_valid |=> $stable({sum_real, sum_imag, sum_segment, sum_shift}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      sum_last <= product_valid && product_last;
    end
  end

  // Rounding to Q1.15 with the output gain
  function automatic logic [16:0] round_output(input logic signed [36:0] sum, input logic [2:0] gain);
    logic signed [36:0] halved;
    logic signed [36:0] rounded;
    halved = sum >>> (4'd12 - 4'(gain));
    rounded = (halved + 37'sd1) >>> 1;
    if (rounded > 37'sd32767) begin
      return {1'b1, 16'h7fff};
    end else if (rounded < -37'sd32768) begin
      return {1'b1, 16'h8000};
    end else begin
      return {1'b0, rounded[15:0]};
    end
  endfunction

  assign {saturated_real, rounded_real} = round_output(sum_real, sum_shift);
  assign {saturated_imag, rounded_imag} = round_output(sum_imag, sum_shift);

  assign result_valid = sum_last;
  assign result_segment = sum_segment;
  assign result = {rounded_imag, rounded_real};
  assign result_saturated = sum_last && (saturated_real || saturated_imag);

endmodule
