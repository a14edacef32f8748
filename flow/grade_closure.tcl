source [file join [file dirname [info script]] common.tcl]

read_db $::env(GRADE_START)
set ::clock_tree_built 1
set repair_stage 1
source [file join [file dirname [info script]] scenes.tcl]
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# The tables give their read data about 6.8 ns after their clock at the slow corner, which leaves their read
# registers too little of the 7.5 ns period. Each table takes its clock from the net above its leaf, so that it
# launches one leaf buffer ahead of its registers; the paths into the table have ample setup slack.
foreach table [get_cells -hierarchical -filter "ref_name == $::env(TABLE_MASTER)"] {
    set clock_pin [get_pins -of_objects $table -filter "lib_pin_name == A_CLK"]
    set leaf_net [get_nets -of_objects $clock_pin]
    set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
    set upper_net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
    set before [get_property $clock_pin arrival_max_rise]
    disconnect_pin [get_full_name $leaf_net] $clock_pin
    connect_pin [get_full_name $upper_net] $clock_pin
    if {[llength [get_pins -of_objects $leaf_net -filter "direction == input"]] == 0} {
        set leaf_name [get_full_name $leaf]
        disconnect_pin [get_full_name $upper_net] [get_pins -of_objects $leaf -filter "direction == input"]
        delete_instance $leaf_name
        delete_net [get_full_name $leaf_net]
    }
    estimate_parasitics -placement
    puts "grade_closure: [get_full_name $table] clock from [get_full_name $upper_net],\
        [format %.3f [expr {$before - [get_property $clock_pin arrival_max_rise]}]] ns earlier"
}

# A scan chain of the top may start across the die from its input pin, and the top's repairs leave such a wire with
# a slew near 1 ns at the first flop, where the top's timing model departs from flat timing by some 40 ps. Slews are
# held to 0.75 ns, 30% of the cells' limit.
repair_design -slew_margin $grade_slew_margin

# The 0.5 ns margin of the top's repairs holds 8.333 ns but leaves weak drivers on paths that 7.5 ns needs, so
# setup is repaired here with the grade's margin; the repairs after this stage keep what it sizes.
repair_timing -setup -setup_margin $grade_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
foreach scene $scene_names {
    puts "grade_closure: $scene setup [format %.3f [sta::worst_slack -max -scene $scene]] hold [format %.3f [sta::worst_slack -min -scene $scene]]"
}
report_clock_skew > $reports/5_cts_skew.rpt

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
