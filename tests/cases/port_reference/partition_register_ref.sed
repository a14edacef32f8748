# A reference file whose clk_core register is one of a partition's: the register that at_mean_arrival
# picks flat at the slow corner, over the partitions' registers too. The flat session must refuse it.
s#^reference clk_core {[^}]*}#reference clk_core {u_lanes0/u_lane0.u_logic.u_farrow.c3_q[6]$_DFF_P_/CLK}#
