source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/4_detail.odb
source [file join [file dirname [info script]] scenes.tcl]
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# a buffer of its own at every port that switches, placed beside its pin and kept by later repairs
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs
detailed_placement

# one tree below each clock gate; the gates are not copied, so each stays at the top of its branch
if {$design eq "rbf_lanes"} {
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_gate_clones
} else {
    source [file join [file dirname [info script]] clock_trunk.tcl]

    # The spare gate's branch spans the die. The tree builder does not balance a listed gated net
    # against the rest, so the gate is taken off the trunk while the main tree is built and then hung
    # on the trunk's end, from where its own tree spans the die as the main one does.
    set spare_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" spare_clock_*]
    unset_dont_touch $spare_gates
    foreach gate $spare_gates {
        disconnect_pin $trunk_end [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    }
    clock_tree_synthesis -clk_nets [list $trunk_end clk_reg] -sink_clustering_size $cts_cluster_size \
        -max_skew $cts_max_skew -no_gate_clones
    set spare_nets {}
    foreach gate $spare_gates {
        connect_pin $trunk_end [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        lappend spare_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
    }
    clock_tree_synthesis -clk_nets $spare_nets -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
        -no_gate_clones
    set_dont_touch $spare_gates
}

# the tree as built, before any repair
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
foreach scene $scene_names {
    puts "cts: $scene setup [format %.3f [sta::worst_slack -max -scene $scene]] hold [format %.3f [sta::worst_slack -min -scene $scene]]"
}
report_clock_skew > $reports/5_cts_skew.rpt

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
