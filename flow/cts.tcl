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

# The top's spare gate hangs at the trunk's end, so its flops arrive about 0.85 ns before the top's other flops.
# Buffers ahead of the gate, one at a time, bring their mean arrival to that of the others.
if {$design ne "rbf_lanes"} {
    proc flop_clock_pins {spare} {
        set pins {}
        foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
            if {[string match spare_* [get_full_name $cell]] == $spare} {
                lappend pins $pin
            }
        }
        return $pins
    }
    proc mean_late {pins} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        expr {$sum / [llength $pins]}
    }
    set main_pins [flop_clock_pins 0]
    set spare_pins [flop_clock_pins 1]
    set gap [expr {[mean_late $main_pins] - [mean_late $spare_pins]}]
    set delays 0
    unset_dont_touch $spare_gates
    foreach gate $spare_gates {
        lassign [[[ord::get_db_block] findInst [get_full_name $gate]] getLocation] x y
        set location [list [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
            [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
        while {$gap > $spare_balance_tolerance && $delays < 20} {
            set buffer [insert_buffer -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
                -buffer_cell $spare_balance_cell -location $location -buffer_name spare_clock_delay_$delays \
                -net_name spare_clock_delay_$delays]
            set_dont_touch $buffer
            estimate_parasitics -placement
            set gap [expr {[mean_late $main_pins] - [mean_late $spare_pins]}]
            incr delays
        }
    }
    set_dont_touch $spare_gates
    puts "cts: $delays buffers ahead of the spare gate, its flops [format %.3f $gap] ns before the others on average"
}

set reports $build_dir/reports
file mkdir $reports
foreach scene $scene_names {
    puts "cts: $scene setup [format %.3f [sta::worst_slack -max -scene $scene]] hold [format %.3f [sta::worst_slack -min -scene $scene]]"
}
report_clock_skew > $reports/5_cts_skew.rpt

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
