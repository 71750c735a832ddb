// Two coefficient entries of P with the bin and output shift of their groups
module arf_coefficient_store #(
  parameter int READ_PORTS = 1
) (
  input  logic                         clk,
  input  logic                         scan_en,

  input  logic                         write,
  input  logic                         write_entry,
  input  logic [15:0][35:0]            write_matrix,
  input  logic [8:0]                   write_bin,
  input  logic [2:0]                   write_shift,

  input  logic                         read_entry,
  input  logic [READ_PORTS-1:0][3:0]   read_index,
  output logic [READ_PORTS-1:0][35:0]  read_coefficient,
  output logic [8:0]                   read_bin,
  output logic [2:0]                   read_shift
);

  logic [1:0]        entry_clk;
  logic [15:0][35:0] matrix [2];
  logic [8:0]        bin [2];
  logic [2:0]        shift [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    arf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_entry == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [15:0][35:0] entry_matrix;
    logic [8:0]        entry_bin;
    logic [2:0]        entry_shift;

    always_ff @(posedge entry_clk[e]) begin
      entry_matrix <= write_matrix;
      entry_bin <= write_bin;
      entry_shift <= write_shift;
    end

    assign matrix[e] = entry_matrix;
    assign bin[e] = entry_bin;
    assign shift[e] = entry_shift;
  end

  for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
    assign read_coefficient[p] = matrix[read_entry][read_index[p]];
  end

  assign read_bin = bin[read_entry];
  assign read_shift = shift[read_entry];

endmodule
