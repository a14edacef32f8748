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

# The partition's tree of release 1.5.0 came out of the tree builder with inverter pairs on its upper levels: 923 cells
# against the 793 buffers of release 1.4.0's tree, and 0.16 mW more, which put the top over its power goals. Where the
# settings ask for it the tree is built again from buffers alone, with the level's other tree settings.
if {$grade_tree_buffers_only} {
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_gate_clones -no_inverters
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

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

# A read register whose clock leaves its table's branch near the root of the tree shares little of the table's clock
# path, so it keeps little of the reconvergence credit, and at 7.5 ns its read is the shortest. Each read register
# whose setup slack from its table is below the read margin takes its clock through a buffer of its own below its
# leaf, one buffer for such registers of a leaf, so that it captures one buffer later. Their paths onwards lose that
# time, and the setup repair below keeps them at the stage's margin with every other path.
set block [ord::get_db_block]
set read_master [[ord::get_db] findMaster $grade_read_buffer]
set read_index 0
foreach table [get_cells -hierarchical -filter "ref_name == $::env(TABLE_MASTER)"] {
    set by_net {}
    foreach path [find_timing_paths -from $table -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $grade_read_margin] {
        set flop [get_cells -of_objects [get_property $path endpoint]]
        set clock_pin [get_pins -of_objects $flop -filter "is_clock"]
        dict lappend by_net [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    dict for {leaf_net clock_pins} $by_net {
        set name grade_read_clock_[incr read_index]
        set sum_x 0
        set sum_y 0
        set iterms {}
        foreach clock_pin $clock_pins {
            set iterm [sta::sta_to_db_pin $clock_pin]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            lappend iterms $iterm
        }
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$sum_y / [llength $iterms]}]
        set buffer [odb::dbInst_create $block $read_master $name]
        $buffer setLocation [expr {$x - [$read_master getWidth] / 2}] [expr {$y - [$read_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect [$block findNet $leaf_net]
        puts "grade_closure: [llength $iterms] read registers of [get_full_name $table] clocked from $leaf_net\
            through $name"
    }
}
estimate_parasitics -placement
foreach table [get_cells -hierarchical -filter "ref_name == $::env(TABLE_MASTER)"] {
    set path [lindex [find_timing_paths -from $table -path_delay max] 0]
    puts "grade_closure: worst read of [get_full_name $table] [format %.3f [get_property $path slack]] ns"
}

# A scan chain of the top may start across the die from its input pin, and the top's repairs leave such a wire with
# a slew near 1 ns at the first flop, where the top's timing model departs from flat timing by some 40 ps. The top's
# folder holds slews to 0.75 ns in its layout constraints, and this repair meets that limit before the setup repair.
repair_design -slew_margin $grade_slew_margin

# The 0.5 ns margin of the top's repairs holds 8.333 ns but leaves weak drivers on paths that 7.5 ns needs, and the
# partition's repairs keep no margin, so setup is repaired here with the grade's margin of each level. The top's later
# stages repair with the same margin (flow/rbf_top_140.tcl).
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
