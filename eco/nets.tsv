net	signal	compared where	zero where
_00334_	u_frame.realign && u_frame.locked	-	-
u_frame.locked	u_frame.locked	-	-
_05582_	u_reg_core.status_write	-	-
u_reg_core.data[7]	u_reg_core.data[7]	-	-
_01143_	u_reg_core.address == 16'h0002	-	-
_04986_	u_reg_core.register_value[7]	!(u_reg_core.geometry_word || u_reg_core.zone_word)	u_reg_core.address == 16'h0002
net1397	u_reg_core.rst_n	-	-
u_reg_core.g_revision[0].u_bit.low	1'b0	-	-
_05612_	1'b1	-	-
