// Apply of one lane: the gate's four channel samples times the 16 coefficients of its entry.
// The two buffer words land in lane cycles 3 and 4 after gate_start, and from cycle 4 each MAC takes
// one coefficient a cycle, segment by segment, so the last coefficient is read in cycle 3 + 16 / MACS
// (11 with two MACs). Each finished segment goes straight into its field of the output register, and
// out_valid follows the last one (cycle 15 with two MACs). Gates may follow every 16 / MACS cycles.
module arf_apply #(
  parameter int APPLY_MACS = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [3:0]                   gate_index,
  input  logic                         gate_entry,
  input  logic                         gate_last,

  input  logic                         sample_valid,
  input  logic                         sample_word,
  input  logic [63:0]                  sample_data,

  output logic                         coefficient_reading,
  output logic                         coefficient_entry,
  output logic [APPLY_MACS-1:0][3:0]   coefficient_index,
  input  logic [APPLY_MACS-1:0][35:0]  coefficient,
  input  logic [8:0]                   entry_bin,
  input  logic [2:0]                   entry_shift,

  output logic                         out_valid,
  output logic [127:0]                 out_data,
  output logic [3:0]                   out_gate,
  output logic [8:0]                   out_bin,
  output logic                         out_last,
  output logic                         out_saturated
);

  localparam int PRODUCTS = 16 / APPLY_MACS;
  localparam int SEGMENTS = 4 / APPLY_MACS;
  localparam logic [3:0] LAST_PRODUCT = 4'(PRODUCTS - 1);

  logic [1:0]        sample_clk;
  logic [3:0][31:0]  samples;
  logic              issuing;
  logic [3:0]        product_count;
  logic              issue_last;
  logic [3:0]        gate_held;
  logic              last_held;

  logic [APPLY_MACS-1:0]       result_valid;
  logic [1:0]                  result_segment [APPLY_MACS];
  logic [31:0]                 result [APPLY_MACS];
  logic [APPLY_MACS-1:0]       result_saturated;
  logic [3:0]                  segment_enable;
  logic [3:0]                  segment_clk;
  logic [3:0][31:0]            segment_result;
  logic [3:0]                  segment_written;
  logic                        sideband_written;

  // Channel samples of the gate
  for (genvar w = 0; w < 2; w++) begin : g_sample
    arf_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_valid && sample_word == 1'(w)),
      .test_enable (scan_en),
      .gated_clk   (sample_clk[w])
    );

    logic [63:0] word;

    always_ff @(posedge sample_clk[w]) begin
      word <= sample_data;
    end

    assign samples[2 * w] = word[31:0];
    assign samples[2 * w + 1] = word[63:32];
  end

  // Coefficient sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      product_count <= '0;
    end else if (sample_valid && !sample_word) begin
      issuing <= 1'b1;
      product_count <= '0;
    end else if (issuing) begin
      issuing <= !issue_last;
      product_count <= product_count + 4'd1;
    end
  end

  assign issue_last = issuing && product_count == LAST_PRODUCT;

  // The gate's own fields are held from cycle 3, because the next gate_start may arrive in cycle 16 / MACS.
  always_ff @(posedge clk) begin
    if (sample_valid && !sample_word) begin
      coefficient_entry <= gate_entry;
      gate_held <= gate_index;
      last_held <= gate_last;
    end
  end

  assign coefficient_reading = issuing;

  // MACs
  for (genvar m = 0; m < APPLY_MACS; m++) begin : g_mac
    assign coefficient_index[m] = 4'(m * PRODUCTS) + product_count;

    arf_apply_mac u_mac (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .issue            (issuing),
      .first            (product_count[1:0] == 2'd0),
      .last             (product_count[1:0] == 2'd3),
      .segment          (2'(m * SEGMENTS) + 2'(product_count >> 2)),
      .shift            (entry_shift),
      .coefficient      (coefficient[m]),
      .sample           (samples[product_count[1:0]]),
      .result_valid     (result_valid[m]),
      .result_segment   (result_segment[m]),
      .result           (result[m]),
      .result_saturated (result_saturated[m])
    );
  end

  // Output beat
  always_comb begin
    segment_enable = '0;
    for (int s = 0; s < 4; s++) begin
      segment_result[s] = result[0];
    end
    for (int m = 0; m < APPLY_MACS; m++) begin
      if (result_valid[m]) begin
        segment_enable[result_segment[m]] = 1'b1;
        segment_result[result_segment[m]] = result[m];
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_segment
    arf_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (segment_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[s])
    );

    logic [31:0] field;

    always_ff @(posedge segment_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        field <= '0;
      end else begin
        field <= segment_result[s];
      end
    end

    assign out_data[32 * s +: 32] = field;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_gate <= '0;
      out_bin <= '0;
      out_last <= 1'b0;
    end else if (issue_last) begin
      out_gate <= gate_held;
      out_bin <= entry_bin;
      out_last <= last_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid[0] && result_segment[0] == 2'(SEGMENTS - 1);
    end
  end

  assign out_saturated = result_saturated != '0;

  // Checks
  // A field of the output register, or its sideband, is written once per beat, and the next gate's
  // samples and held fields land only as the previous gate reads its last coefficient.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_written <= '0;
      sideband_written <= 1'b0;
    end else begin
      segment_written <= (out_valid ? 4'd0 : segment_written) | segment_enable;
      sideband_written <= (sideband_written && !out_valid) || issue_last;
    end
  end

  samples_used: assert property (@(posedge clk) disable iff (!rst_n) sample_valid && !sample_word |-> !issuing || issue_last);
  output_fields_held: assert property (@(posedge clk) disable iff (!rst_n) (segment_enable & segment_written & ~{4{out_valid}}) == 4'd0);
  output_sideband_held: assert property (@(posedge clk) disable iff (!rst_n) issue_last |-> !sideband_written || out_valid);

endmodule
