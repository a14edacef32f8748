source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(ECO_CHANGE)] || $::env(ECO_CHANGE) eq ""} {
    error "eco_change: no file of netlist commands given (ECO_CHANGE)"
}

read_db $::env(ECO_START)
set block [ord::get_db_block]

# wiring faults of the start, which the routing stage must not exceed
source $::env(WIRING_CHECK)
set fh [open $build_dir/eco_1_netlist.wiring w]
puts $fh [wiring_faults]
close $fh

remove_fillers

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

foreach net [$block getNets] {
    set start_pins([$net getName]) [pins_of $net]
}

source $::env(ECO_CHANGE)

# nets that are new or whose pins changed, for the routing stage
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists start_pins($name)] || $start_pins($name) ne [pins_of $net]} {
        lappend touched $name
    }
}
if {[llength $touched] == 0} {
    error "eco_change: $::env(ECO_CHANGE) changes no net"
}

# Every input of a new cell must be joined, except the pins that the tree stage joins on a marked flop.
set tree_pins {CLK RESET_B SCE SCD}
set new_cells 0
set new_flops 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    incr new_cells
    set marked [expr {[odb::dbStringProperty_find $inst eco_tree_reference] ne "NULL"}]
    incr new_flops $marked
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
        if {$marked && [[$iterm getMTerm] getName] in $tree_pins} continue
        error "eco_change: [$inst getName]/[[$iterm getMTerm] getName] is not joined"
    }
}

set fh [open $build_dir/eco_1_netlist.nets w]
puts $fh [join $touched \n]
close $fh
puts "eco_change: $new_cells new cells, $new_flops of them flops for the trees, [llength $touched] nets touched"

write_db $build_dir/eco_1_netlist.odb
