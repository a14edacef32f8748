source [file join [file dirname [info script]] common.tcl]
source eco/settings.tcl

read_db $build_dir/eco_1_change.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set fh [open $build_dir/eco_1_change.nets]
set touched [split [string trim [read $fh]] \n]
close $fh

# Every other net keeps its wires exactly. The router moves wires of ordinary nets to make way, so in
# this session each of them becomes a special net with its wires as fixed shapes; only the touched nets'
# new wires leave the session, and a later stage splices them into the start.
set held {}
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $touched || [$net getWire] eq "NULL"} continue
    hold_net $net
    lappend held $net
    incr kept
}

# the touched nets lose their wires and are routed again, globally by increment and then in detail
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
set_net_routing -layers $eco_route_layers $touched
global_route -end_incremental
puts "eco_route: [llength $touched] nets touched, $destroyed of them had wires, $kept nets kept"

set reports $build_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/eco_2_route_drc.rpt -bridge_antennas
set antenna_count [check_antennas -report_file $reports/eco_2_route_antenna.rpt]
puts "eco_route: $antenna_count antenna violations"

# no open, dead end or ring beyond those of the start
set fh [open $build_dir/eco_1_change.wiring]
set start_faults [string trim [read $fh]]
close $fh
source $::env(WIRING_CHECK)
set faults [wiring_faults]
if {$faults > $start_faults} {
    error "eco_route: $faults wiring faults, the start $start_faults"
}

# every touched net with two pins or more has wires again
set unrouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        puts "eco_route: [$net getName] has no wire"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco_route: $unrouted nets have no wire"
}

# the touched nets' wires, for the splice; the held shapes are dropped, since DEF can't give a wire's
# end patches as special wires
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $build_dir/eco_2_route.def
