source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_global.odb
read_sdc $sdc_file
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Each clock gate goes to the centre of the sinks that it clocks, the slot gates before the gates above
# them. Placement sees no clock net and leaves a gate beside its enable logic, up to 0.4 mm from its flops.
set clock_gate_cell sg13g2_slgcp_1
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gates $inst
    }
}
proc sinks_of_gate {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}
set lower {}
set upper {}
foreach gate $gates {
    set below_gate 0
    foreach sink [sinks_of_gate $gate] {
        if {[[$sink getMaster] getName] eq $clock_gate_cell} {
            set below_gate 1
        }
    }
    if {$below_gate} {
        lappend upper $gate
    } else {
        lappend lower $gate
    }
}
foreach gate [concat $lower $upper] {
    set sum_x 0.0
    set sum_y 0.0
    set sinks [sinks_of_gate $gate]
    foreach sink $sinks {
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set master [$gate getMaster]
    set x [expr {int($sum_x / [llength $sinks] - [$master getWidth] / 2.0)}]
    set y [expr {int($sum_y / [llength $sinks] - [$master getHeight] / 2.0)}]
    $gate setLocation $x $y
}
puts "place_detail: [llength $lower] clock gates moved to their flops, then [llength $upper] above them"

# The cells that a reset port reaches through buffers alone (the synchronizers and their test-mode
# bypass multiplexers) go beside that port. Placement puts them by their loads, 2.4 mm from the port
# in the top, and the port's bounded path then takes most of its bound in wire.
if {[info exists reset_ports]} {
    set moved 0
    foreach port $reset_ports {
        set bterm [$block findBTerm $port]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set nets [list [$bterm getNet]]
        set flops {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match "sg13g2_buf_*" $master]} {
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {[lsearch -exact $flops $inst] < 0} {
                    lappend flops $inst
                }
            }
        }
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach flop $flops {
            $flop setLocation $x $y
            incr moved
        }
    }
    puts "place_detail: $moved cells moved beside their reset ports"
}

source [file join [file dirname [info script]] scan_enable.tcl]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_detail_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/4_detail_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_detail_electrical.rpt

write_db $build_dir/4_detail.odb
write_def $build_dir/4_detail.def
write_verilog $build_dir/4_detail.v

# congestion of a trial global route, for the record only
global_route -allow_congestion -congestion_report_file $reports/4_detail_congestion.rpt
