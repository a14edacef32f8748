# the top of releases 1.4.0 and 1.5.0: the top's own settings, taken on from the top's clock tree in a folder of its own,
# where flow/grade_closure.tcl holds the 133 MHz grade
source [file join [file dirname [info script]] rbf_top.tcl]

# The closure stage repairs setup with 1.2 ns in hand. At 0.9 ns, 7.5 ns with 70 ps to spare on estimated wires, a path
# of the slope datapath came out 47 ps short at 7.5 ns once routed (release 1.4.0). The later stages of this folder
# repair with the same margin, since at the top's 0.5 ns they sized cells for area on paths that 7.5 ns needs: a
# register read and a slope datapath path came out 50 and 8 ps short (release 1.5.0).
set grade_setup_margin 1.2
set setup_margin $grade_setup_margin

# The stages of this folder read the top's constraints with every slew held to 0.75 ns (constraints/rbf_top_140.*), so
# the closure stage's slew repair meets that limit without a margin of its own. With the top's constraints alone, a
# later stage left 1.0 and 1.2 ns slews on the register read path, which sign-off timed 0.63 ns slower than the flow.
set mode_sdc {func constraints/rbf_top_140.func.sdc shift constraints/rbf_top_140.shift.sdc}
set grade_slew_margin 0

# Read registers of a table whose setup slack from it is below this margin on estimated wires capture one buffer later.
set grade_read_margin 0.95
set grade_read_buffer sg13g2_buf_1

# The top's clock tree stays as the tree builder made it.
set grade_tree_buffers_only 0
