// Scan shift through every chain of the arf_top netlist with its four lanes
`timescale 1ns/1ps

module arf_scan_tb;

  localparam int   CHAINS        = 11;
  localparam int   MAXIMUM_SHIFT = 16384;
  localparam int   EXTRA_SHIFTS  = 256;
  localparam real  PERIOD_NS     = 40.0;

  logic         core_clk;
  logic         ring_clk;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;
  logic [127:0] m_axis_tdata;
  logic [12:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         s_axis_tready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  // Resets stay released: scan_mode takes them past their synchronizers.
  arf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tuser   (3'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks
  // Both run at the shift period and in phase; chain 10 is the only one on ring_clk.
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      core_clk = ~core_clk;
      ring_clk = ~ring_clk;
    end
  end

  int   chain_length [CHAINS];
  bit   pattern      [CHAINS][MAXIMUM_SHIFT];
  int   mismatches   [CHAINS];
  int   unknowns     [CHAINS];
  int   checked      [CHAINS];
  int   first_bad    [CHAINS];
  logic first_value  [CHAINS];
  int   shifts;
  int   seed;
  int   failed;
  bit   lengths_given;

  // Chain lengths and patterns
  // Every chain gets its own xorshift stream, seeded from the run seed and the chain number.
  initial begin
    int unsigned state;
    string name;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    lengths_given = 1'b1;
    shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, chain_length[c]) || chain_length[c] < 1) begin
        $display("chain %0d: no length given", c);
        lengths_given = 1'b0;
      end
      if (chain_length[c] + EXTRA_SHIFTS > shifts)
        shifts = chain_length[c] + EXTRA_SHIFTS;
    end
    if (shifts > MAXIMUM_SHIFT) begin
      $display("chain longer than %0d flops", MAXIMUM_SHIFT - EXTRA_SHIFTS);
      lengths_given = 1'b0;
      shifts = MAXIMUM_SHIFT;
    end

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e37_79b9 * (seed + 1) + 32'h85eb_ca6b * (c + 1);
      if (state == 0)
        state = 1;
      for (int i = 0; i < MAXIMUM_SHIFT; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][i] = state[31];
      end
      mismatches[c] = 0;
      unknowns[c] = 0;
      checked[c] = 0;
      first_bad[c] = -1;
    end
  end

  // Shift and compare
  // Each pattern bit goes in at a falling edge; after j rising edges a chain of length L
  // shows bit j - L on its scan_out, which is read before bit j goes in.
  initial begin
    scan_in = '0;
    #1;
    if (!lengths_given) begin
      $display("SCAN FAIL: chain lengths missing");
      $error("chain lengths missing");
      $finish;
    end

    for (int j = 0; j < shifts; j++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (j >= chain_length[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
          end else if (scan_out[c] !== pattern[c][j - chain_length[c]]) begin
            mismatches[c]++;
          end
          if (scan_out[c] !== pattern[c][j - chain_length[c]] && first_bad[c] < 0) begin
            first_bad[c] = j;
            first_value[c] = scan_out[c];
          end
        end
        scan_in[c] = pattern[c][j];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && unknowns[c] == 0 && checked[c] >= EXTRA_SHIFTS) begin
        $display("chain %0d: PASS, %0d flops, %0d bits out after exactly %0d shifts", c, chain_length[c],
                 checked[c], chain_length[c]);
      end else begin
        failed++;
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong and %0d unknown, first at shift %0d (read %b)",
                 c, chain_length[c], mismatches[c], checked[c], unknowns[c], first_bad[c], first_value[c]);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan chains failed");
    end
    $finish;
  end

endmodule
