// Single-port 256x32 SRAM with registered read data
module arf_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_q;
  logic        read_clk;

  // BIST port unused; A_DLY tied high as the datasheet asks
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // Capture gate
  // The macro changes A_DOUT only on a read (A_REN is ~write), so the capture flop is clocked only
  // in the cycle after a read and still holds what a free-running one would.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= enable && !write;
    end
  end

  arf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // capture flop beside the macro pins: the read takes most of the cycle
  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

  read_data_held: assert property (@(posedge clk) disable iff (!rst_n) !read_q |-> $stable(macro_dout));

endmodule
