source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/eco_3_tree.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the nets that the netlist and tree stages touched lose their wires; every other wire stays
set touched {}
foreach stage {eco_1_netlist eco_3_tree} {
    set fh [open $build_dir/$stage.nets]
    foreach name [split [string trim [read $fh]] \n] {
        lappend touched $name
    }
    close $fh
}
set touched [lsort -unique $touched]

global_route -start_incremental
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
global_route -end_incremental
puts "eco_route: [llength $touched] nets touched, $destroyed of them had wires"

set reports $build_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/eco_4_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# antennas left after the router's own cure get diodes, and the touched nets are routed again
set antenna_count [check_antennas -report_file $reports/eco_4_route_antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $reports/eco_4_route_drc.rpt
    set antenna_count [check_antennas -report_file $reports/eco_4_route_antenna.rpt]
}
puts "eco_route: $antenna_count antenna violations"

# no open, dead end or ring beyond those of the start
set fh [open $build_dir/eco_1_netlist.wiring]
set start_faults [string trim [read $fh]]
close $fh
source $::env(WIRING_CHECK)
set faults [wiring_faults]
if {$faults > $start_faults} {
    error "eco_route: $faults wiring faults, the start $start_faults"
}

# every net with two pins or more has wires again
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        puts "eco_route: [$net getName] has no wire"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco_route: $unrouted nets have no wire"
}

write_db $build_dir/eco_4_route.odb
