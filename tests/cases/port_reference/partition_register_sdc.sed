# A copy of the top's func constraints that names a partition's register as the clk_core reference
# instead of calling at_mean_arrival. The flat session must refuse it.
s#^set core_reference \[at_mean_arrival clk_core\]$#set core_reference [list -clock clk_core -reference_pin [get_pins {u_lanes0/u_lane0.u_logic.u_farrow.c3_q[6]$_DFF_P_/CLK}]]#
