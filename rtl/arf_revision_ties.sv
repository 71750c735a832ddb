// Revision number on tie cells, one tie-high and one tie-low beside each other per bit
// Only the cell of the bit's value drives it. The other is kept unconnected, so a metal-only
// revision can flip the bit by moving the bit's wire from one cell's output to the other's.
module arf_revision_ties (
  output logic [15:0] value
);

  // Revision 3.0
  localparam logic [15:0] VALUE = 16'h0300;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign value[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
