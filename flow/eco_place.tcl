source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/eco_1_netlist.odb
set block [ord::get_db_block]

set new_insts {}
set old_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend new_insts $inst
    } else {
        lappend old_insts $inst
    }
}

proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the median of the pins that it joins, placed ones first, so that one far pin
# (a port register at the die's edge) does not pull it away from the rest. Ten rounds let chains of new
# cells settle between the old logic at their ends.
proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

foreach inst $new_insts {
    set at($inst) {}
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[info exists at($other_inst)]} {
                    if {$at($other_inst) eq ""} continue
                    lassign $at($other_inst) x y
                } else {
                    lassign [pin_center $other] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] > 0} {
            set next($inst) [list [median $xs] [median $ys]]
        }
    }
    foreach inst $new_insts {
        if {[info exists next($inst)]} {
            set at($inst) $next($inst)
        }
    }
}
foreach inst $new_insts {
    if {$at($inst) eq ""} {
        error "eco_place: [$inst getName] joins no placed pin"
    }
    lassign $at($inst) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# The new cells are spread by the global placer and legalized with every old cell locked, so that they
# take free sites near their start and nothing else moves.
foreach inst $old_insts {
    set status($inst) [$inst getPlacementStatus]
    set origin($inst) [$inst getOrigin]
    if {$status($inst) eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
read_sdc $sdc_file
source $::env(RC_SETTINGS)
global_placement -incremental -density $place_density
detailed_placement
foreach inst $old_insts {
    $inst setPlacementStatus $status($inst)
    if {[$inst getOrigin] ne $origin($inst)} {
        error "eco_place: [$inst getName] moved"
    }
}
check_placement -verbose

puts "eco_place: [llength $new_insts] new cells placed, none of [llength $old_insts] moved"

write_db $build_dir/eco_2_place.odb
