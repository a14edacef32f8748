source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(ECO_CHANGE)] || $::env(ECO_CHANGE) eq ""} {
    error "eco_change: no file of netlist commands given (ECO_CHANGE)"
}

read_db $::env(ECO_START)
set block [ord::get_db_block]

# wiring faults of the start, which the routing stage must not exceed
source $::env(WIRING_CHECK)
set fh [open $build_dir/eco_1_change.wiring w]
puts $fh [wiring_faults]
close $fh

proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc instance_table {block} {
    set rows {}
    foreach inst [$block getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    lsort -index 0 $rows
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

set start_cells [instance_table $block]
foreach net [$block getNets] {
    set start_pins([$net getName]) [pins_of $net]
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set start_net([$inst getName]/[[$iterm getMTerm] getName]) [net_name $iterm]
    }
}

source $::env(ECO_CHANGE)

# A metal-only change keeps every cell, fill included, with its master, place, orientation and status.
set cells [instance_table $block]
if {[llength $cells] != [llength $start_cells]} {
    error "eco_change: the change leaves [llength $cells] cells of [llength $start_cells]"
}
set differ 0
foreach row $cells start_row $start_cells {
    if {$row ne $start_row} {
        puts "eco_change: $start_row became $row"
        incr differ
    }
}
if {$differ > 0} {
    error "eco_change: the change moves, resizes, adds or removes $differ cells"
}

# nets that are new or whose pins changed, for the routing stage
set touched {}
set new_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists start_pins($name)]} {
        lappend touched $name
        incr new_nets
    } elseif {$start_pins($name) ne [pins_of $net]} {
        lappend touched $name
    }
}
if {[llength $touched] == 0} {
    error "eco_change: $::env(ECO_CHANGE) changes no net"
}

# every input of a cell that the change uses is joined
foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] eq "NULL"} {
                error "eco_change: [[$iterm getInst] getName]/[[$pin getMTerm] getName] is not joined"
            }
        }
    }
}

set fh [open $build_dir/eco_1_change.nets w]
puts $fh [join $touched \n]
close $fh

# each pin that the change moved, with the net that it leaves and the net that it joins
set moved {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {$start_net($pin) ne [net_name $iterm]} {
            lappend moved "$pin\t[[$inst getMaster] getName]\t$start_net($pin)\t[net_name $iterm]"
        }
    }
}
set fh [open $build_dir/eco_1_change.pins w]
puts $fh "pin\tmaster\tleaves\tjoins"
puts $fh [join [lsort $moved] \n]
close $fh
puts "eco_change: [llength $cells] cells kept, [llength $moved] pins moved, [llength $touched] nets touched, $new_nets of them new"

write_db $build_dir/eco_1_change.odb
write_def $build_dir/eco_1_change.def
