// Steering generator of one lane.
// A header loads each channel's phase slope and offset, and the step broadcast loads the 12 step
// phasors t_ck of the block. For each solve we form phi_c = offset_c + slope_c f one channel a
// cycle and present its table address in lane cycles 2 to 5, then keep the base phasors b_c that
// come back in cycles 8 to 11. The steering products run on the solver's multipliers.
module arf_steering (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              header_valid,
  input  logic [127:0]      header_data,
  input  logic              step_valid,
  input  logic [3:0]        step_index,
  input  logic [31:0]       sine_data,

  input  logic              solve_start,
  input  logic [6:0]        solve_cycle,
  input  logic [8:0]        bin,

  output logic [9:0]        sine_addr,
  output logic [3:0][31:0]  base_phasor,
  output logic [11:0][31:0] step_phasor
);

  logic               header_clk;
  logic [127:0]       header;
  logic [11:0]        step_enable;
  logic [11:0]        step_clk;
  logic [3:0]         base_enable;
  logic [3:0]         base_clk;

  logic               product_request;
  logic [1:0]         product_channel;
  logic [15:0]        slope;
  logic [15:0]        phase_product;
  logic               address_request;
  logic               address_enable;
  logic               address_clk;
  logic [1:0]         address_channel;
  logic [15:0]        offset;
  logic [9:0]         table_address;

  // Block phase registers
  arf_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= header_data;
  end

  // Step phasors
  for (genvar i = 0; i < 12; i++) begin : g_step
    assign step_enable[i] = step_valid && step_index == 4'(i);

    arf_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (step_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (step_clk[i])
    );

    logic [31:0] phasor;

    always_ff @(posedge step_clk[i]) begin
      phasor <= sine_data;
    end

    assign step_phasor[i] = phasor;
  end

  // Base phase, one channel a cycle
  assign product_request = solve_start || (solve_cycle >= 7'd1 && solve_cycle <= 7'd3);
  assign product_channel = solve_start ? 2'd0 : solve_cycle[1:0];
  assign slope = header[32 * product_channel +: 16];

  always_ff @(posedge clk) begin
    phase_product <= 16'(slope * bin);
    address_channel <= product_channel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_request <= 1'b0;
    end else begin
      address_request <= product_request;
    end
  end

  // Table address, rounded to the nearest of 1024 steps
  assign offset = header[32 * address_channel + 16 +: 16];
  assign table_address = 10'((offset + phase_product + 16'd32) >> 6);

  // The gate also opens in reset, so the clear sees a clock edge in every simulator.
  assign address_enable = address_request || !rst_n;

  arf_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_addr <= '0;
    end else begin
      sine_addr <= table_address;
    end
  end

  address_held: assert property (@(posedge clk) disable iff (!rst_n) !address_enable |=> $stable(sine_addr));

  // Base phasors of the solve
  for (genvar c = 0; c < 4; c++) begin : g_base
    assign base_enable[c] = solve_cycle == 7'(8 + c);

    arf_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (base_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (base_clk[c])
    );

    logic [31:0] phasor;

    always_ff @(posedge base_clk[c]) begin
      phasor <= sine_data;
    end

    assign base_phasor[c] = phasor;
  end

endmodule
