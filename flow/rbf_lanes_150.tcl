# the partition of release 1.5.0: the partition's own settings, taken on from the partition's clock tree in a folder
# of its own, where flow/grade_closure.tcl holds the 133 MHz grade
source [file join [file dirname [info script]] rbf_lanes.tcl]

# The tree builder gave the partition of release 1.5.0 a tree with inverter pairs, 130 cells and 0.16 mW more than
# release 1.4.0's buffer tree, which put the top over its power goals; the closure stage builds it again from buffers.
set grade_tree_buffers_only 1

# The partition's repairs keep no setup margin at 8.333 ns. Sign-off at 7.5 ns then read the partition of release
# 1.5.0 17.5 ps short on one Farrow product, and it reads the partition about 0.05 ns slower than the layout flow's
# final report does, so the closure stage repairs setup with 0.95 ns in hand. The later stages keep the partition's
# own margin.
set grade_setup_margin 0.95

# The partition's slews stay as its repairs leave them, and it has no table.
set grade_slew_margin 0
set grade_read_margin 0
set grade_read_buffer sg13g2_buf_1
