net	signal	compared where	zero where
u_reg_core.g_revision[0].u_bit.low	1'b0	-	-
_05601_	1'b1	-	-
