# Revision 1.3 on release 1.2's routed top: REVISION in the ring's read multiplexer and the DROPPED
# counter's saturation, wired into spares of the north strip's islands 32 to 35 (x = 1,352, 1,652,
# 1,953 and 2,252 um, y = 1,266 um). The ring's registers lie at x = 1,680 to 1,730 um and the DROPPED
# counter at x = 1,633 to 1,802 um, so the ring's decode takes island 33, the nearest, and the counter
# takes the next ones out. Rows are instance, pin and net, as in the fix stage: a net name,
# INSTANCE/PIN for the net on that pin before the fix, or a new net named eco_*. Pins not listed stay
# on their island's tie nets.

# REVISION select, island 33
# Address 0x05 on a read's data bytes with a byte in: command[6:4] = 0 (_08085_), command[3:2] = 01
# (_08092_), command[0] = 1, byte_count[1], answer and !command[7] (_08107_), command[1] = 0 and
# ring_in_valid (_08104_ gives its complement).
spare_33_nand2_2_0	A	_08085_/Y
spare_33_nand2_2_0	B	_08092_/Y
spare_33_nand2_2_0	Y	eco_revision_address_n
spare_33_nand2_2_1	A	u_ring.command[0]$_DFFE_PP0P_/Q
spare_33_nand2_2_1	B	_08107_/Y
spare_33_nand2_2_1	Y	eco_revision_read_n
spare_33_nor2_2_0	A	eco_revision_address_n
spare_33_nor2_2_0	B	eco_revision_read_n
spare_33_nor2_2_0	Y	eco_revision_read
spare_33_nor2_2_1	A	u_ring.command[1]$_DFFE_PP0P_/Q
spare_33_nor2_2_1	B	_08104_/Y
spare_33_nor2_2_1	Y	eco_revision_byte
# A2 stays on its tie-low net, so the cell is a NAND of A1 and B1.
spare_33_o21ai_1_0	A1	eco_revision_read
spare_33_o21ai_1_0	B1	eco_revision_byte
spare_33_o21ai_1_0	Y	eco_revision_select_n
spare_33_inv_2_0	A	eco_revision_select_n
spare_33_inv_2_0	Y	eco_revision_select

# REVISION bit 0 (minor bit 0 and major bit 0), island 33
# The multiplexer's data inputs are the value's bits on tie cells: A0 the minor number's bit on the low
# byte (byte_count 2), A1 the major number's bit on the high byte (byte_count 3). The old next state of
# ring_out_data[0] is 0 on those bytes of a read of 0x05, so the value is ORed in.
spare_33_mux2_2_0	A0	spare_33_tiehi_0/L_HI
spare_33_mux2_2_0	A1	spare_33_tiehi_0/L_HI
spare_33_mux2_2_0	S	u_ring.byte_count[0]$_DFFE_PP0P_/Q
spare_33_mux2_2_0	X	eco_revision_bit_0
spare_33_a21oi_1_0	A1	eco_revision_select
spare_33_a21oi_1_0	A2	eco_revision_bit_0
spare_33_a21oi_1_0	B1	u_ring.ring_out_data[0]$_DFFE_PP0P_/D
spare_33_a21oi_1_0	Y	eco_ring_out_next_0_n
spare_33_inv_2_1	A	eco_ring_out_next_0_n
spare_33_inv_2_1	Y	eco_ring_out_next_0
u_ring.ring_out_data[0]$_DFFE_PP0P_	D	eco_ring_out_next_0

# REVISION bit 1 (minor bit 1; major bit 1 is 0 and A1 stays on tie-low), island 34
spare_34_mux2_2_0	A0	spare_34_tiehi_0/L_HI
spare_34_mux2_2_0	S	u_ring.byte_count[0]$_DFFE_PP0P_/Q
spare_34_mux2_2_0	X	eco_revision_bit_1
spare_34_a21oi_1_0	A1	eco_revision_select
spare_34_a21oi_1_0	A2	eco_revision_bit_1
spare_34_a21oi_1_0	B1	u_ring.ring_out_data[1]$_DFFE_PP0P_/D
spare_34_a21oi_1_0	Y	eco_ring_out_next_1_n
spare_34_inv_2_0	A	eco_ring_out_next_1_n
spare_34_inv_2_0	Y	eco_ring_out_next_1
u_ring.ring_out_data[1]$_DFFE_PP0P_	D	eco_ring_out_next_1

# DROPPED all ones, pairs of bits, islands 34, 35 and 32
# The counter's increment is a ripple chain that starts from the enable, so none of its nets is an AND
# of the count alone and the detection is built whole. An o21ai with A2 on tie-low and an a21oi with B1
# on tie-low serve as NANDs.
spare_34_nand2_2_0	A	u_control.dropped[0]$_DFFE_PP0P_/Q
spare_34_nand2_2_0	B	u_control.dropped[1]$_DFFE_PP0P_/Q
spare_34_nand2_2_0	Y	eco_dropped_ones_0_1_n
spare_34_nand2_2_1	A	u_control.dropped[2]$_DFFE_PP0P_/Q
spare_34_nand2_2_1	B	u_control.dropped[3]$_DFFE_PP0P_/Q
spare_34_nand2_2_1	Y	eco_dropped_ones_2_3_n
spare_34_o21ai_1_0	A1	u_control.dropped[4]$_DFFE_PP0P_/Q
spare_34_o21ai_1_0	B1	u_control.dropped[5]$_DFFE_PP0P_/Q
spare_34_o21ai_1_0	Y	eco_dropped_ones_4_5_n
spare_35_nand2_2_0	A	u_control.dropped[6]$_DFFE_PP0P_/Q
spare_35_nand2_2_0	B	u_control.dropped[7]$_DFFE_PP0P_/Q
spare_35_nand2_2_0	Y	eco_dropped_ones_6_7_n
spare_32_nand2_2_0	A	u_control.dropped[8]$_DFFE_PP0P_/Q
spare_32_nand2_2_0	B	u_control.dropped[9]$_DFFE_PP0P_/Q
spare_32_nand2_2_0	Y	eco_dropped_ones_8_9_n
spare_32_nand2_2_1	A	u_control.dropped[10]$_DFFE_PP0P_/Q
spare_32_nand2_2_1	B	u_control.dropped[11]$_DFFE_PP0P_/Q
spare_32_nand2_2_1	Y	eco_dropped_ones_10_11_n
spare_32_o21ai_1_0	A1	u_control.dropped[12]$_DFFE_PP0P_/Q
spare_32_o21ai_1_0	B1	u_control.dropped[13]$_DFFE_PP0P_/Q
spare_32_o21ai_1_0	Y	eco_dropped_ones_12_13_n
spare_32_a21oi_1_0	A1	u_control.dropped[14]$_DFFE_PP0P_/Q
spare_32_a21oi_1_0	A2	u_control.dropped[15]$_DFFE_PP0P_/Q
spare_32_a21oi_1_0	Y	eco_dropped_ones_14_15_n

# DROPPED all ones, quarters and halves
spare_34_nor2_2_0	A	eco_dropped_ones_0_1_n
spare_34_nor2_2_0	B	eco_dropped_ones_2_3_n
spare_34_nor2_2_0	Y	eco_dropped_ones_0_3
spare_34_nor2_2_1	A	eco_dropped_ones_4_5_n
spare_34_nor2_2_1	B	eco_dropped_ones_6_7_n
spare_34_nor2_2_1	Y	eco_dropped_ones_4_7
spare_32_nor2_2_0	A	eco_dropped_ones_8_9_n
spare_32_nor2_2_0	B	eco_dropped_ones_10_11_n
spare_32_nor2_2_0	Y	eco_dropped_ones_8_11
spare_32_nor2_2_1	A	eco_dropped_ones_12_13_n
spare_32_nor2_2_1	B	eco_dropped_ones_14_15_n
spare_32_nor2_2_1	Y	eco_dropped_ones_12_15
spare_35_nand2_2_1	A	eco_dropped_ones_0_3
spare_35_nand2_2_1	B	eco_dropped_ones_4_7
spare_35_nand2_2_1	Y	eco_dropped_ones_0_7_n
spare_35_a21oi_1_0	A1	eco_dropped_ones_8_11
spare_35_a21oi_1_0	A2	eco_dropped_ones_12_15
spare_35_a21oi_1_0	Y	eco_dropped_ones_8_15_n

# DROPPED increment enable, island 35
# The enable (drop_counted, buffered) leaves the chain's first two gates and comes back held low at
# 0xFFFF. The clock gate's enable keeps the old one, so the counter's clock still runs on each drop.
spare_35_o21ai_1_0	A1	eco_dropped_ones_0_7_n
spare_35_o21ai_1_0	A2	eco_dropped_ones_8_15_n
spare_35_o21ai_1_0	B1	_08351_/A
spare_35_o21ai_1_0	Y	eco_drop_enable_n
spare_35_inv_2_0	A	eco_drop_enable_n
spare_35_inv_2_0	Y	eco_drop_enable
_08351_	A	eco_drop_enable
_08352_	B	eco_drop_enable
