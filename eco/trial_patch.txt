# Trial fix: register u_buffer.macro_enable[0] and the AOI at its D (_67703_) rebuilt from spares of
# island spare_23, between the two (about 200 um from the register, 80 um from the AOI), with the
# function unchanged. Its flops hang on a free-running leaf like the register's; the nearer island's
# share a gated leaf, and a flop there would take a clock edge only when that gate opens.
# Rows are instance, pin and the net it goes to: a net name, INSTANCE/PIN for the net on that pin
# before the fix, "-" to leave the pin open, or a new net named eco_*.

# AOI
spare_23_a21oi_1_0	A1	_67703_/A1
spare_23_a21oi_1_0	A2	_67703_/A2
spare_23_a21oi_1_0	B1	_67703_/B1
spare_23_a21oi_1_0	Y	eco_macro_enable_next_0

# Register, in the old one's place on its scan chain
spare_23_sdfrbpq_1_1	D	eco_macro_enable_next_0
spare_23_sdfrbpq_1_1	SCD	u_buffer.macro_enable[0]$_DFF_PN0_/SCD
spare_23_sdfrbpq_1_1	SCE	u_buffer.macro_enable[0]$_DFF_PN0_/SCE
spare_23_sdfrbpq_1_1	RESET_B	u_buffer.macro_enable[0]$_DFF_PN0_/RESET_B
spare_23_sdfrbpq_1_1	Q	u_buffer.macro_enable[0]$_DFF_PN0_/Q
u_buffer.macro_enable[0]$_DFF_PN0_	Q	-

# Old register off the chain
# Its D, clock and reset stay, so that it keeps its next state under its own name. Its scan pins take the
# tie nets that the spare leaves, so no net gains a load.
u_buffer.macro_enable[0]$_DFF_PN0_	SCD	spare_23_sdfrbpq_1_1/SCD
u_buffer.macro_enable[0]$_DFF_PN0_	SCE	spare_23_sdfrbpq_1_1/SCE
