# the top of release 1.4.0: the top's own settings, taken on from the top's clock tree in a folder of its own
source [file join [file dirname [info script]] rbf_top.tcl]

# The repair after the tree keeps 1.2 ns in hand. At 0.9 ns, 7.5 ns with 70 ps to spare on estimated wires, a path
# of the slope datapath came out 47 ps short at 7.5 ns once routed.
set grade_setup_margin 1.2
set grade_slew_margin 70
