// Reset release synchronizer, bypassed in scan mode
module arf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  arf_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // the tester drives the reset directly in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
