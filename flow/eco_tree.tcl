source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/eco_2_place.odb
set block [ord::get_db_block]
set touched {}

# new flops, each marked with an old register whose trees it joins
set new_flops {}
foreach inst [$block getInsts] {
    set mark [odb::dbStringProperty_find $inst eco_tree_reference]
    if {$mark eq "NULL"} continue
    set name [odb::dbStringProperty_getValue $mark]
    set reference_of($inst) [$block findInst $name]
    if {$reference_of($inst) eq "NULL"} {
        error "eco_tree: [$inst getName] names $name, which is not in the design"
    }
    lappend new_flops $inst
}

# a change without new flops passes through
if {[llength $new_flops] == 0} {
    puts "eco_tree: no new flop"
    close [open $build_dir/eco_3_tree.nets w]
    write_db $build_dir/eco_3_tree.odb
    exit
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    expr {$count + [llength [$net getBTerms]]}
}

# source of a net through buffers and inverters, with the number of inversions on the way
proc source_of {net} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list port:[$bterm getName] [expr {$inversions % 2}]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list cell:[$inst getName] [expr {$inversions % 2}]]
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched [$net getName]
}

proc sinks_of {net pin} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# nearest-neighbour order of a set of cells from a point
proc tour {cells here} {
    set order {}
    while {[llength $cells]} {
        set next ""
        foreach cell $cells {
            set far [distance [center $cell] $here]
            if {$next eq "" || $far < $next_distance} {
                set next $cell
                set next_distance $far
            }
        }
        lappend order $next
        set cells [lsearch -all -inline -not -exact $cells $next]
        set here [center $next]
    }
    return $order
}

proc mean_center {cells} {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        lassign [center $cell] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}

# The new flops are split into groups of at most the fanout limit along a tour, and each group gets a
# buffer of its own on each tree, placed at the group's middle.
set max_tree_fanout 8
set groups {}
set order [tour $new_flops [mean_center $new_flops]]
set group_count [expr {([llength $order] + $max_tree_fanout - 1) / $max_tree_fanout}]
for {set group 0} {$group < $group_count} {incr group} {
    set first [expr {$group * [llength $order] / $group_count}]
    set last [expr {($group + 1) * [llength $order] / $group_count - 1}]
    lappend groups [lrange $order $first $last]
}

proc add_buffer {name master parent group pin} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    connect $buffer A $parent
    connect $buffer X $output
    foreach flop $group {
        connect $flop $pin $output
    }
    lassign [mean_center $group] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Clock: a new leaf buffer hangs on a net of the level above the leaves, beside leaves of the same
# source, so that its flops see the delay of their neighbours. Each leaf drives flops alone.
proc leaf_parents {source} {
    global block max_tree_fanout
    set parents {}
    foreach net [$block getNets] {
        if {[loads_of $net] >= $max_tree_fanout} continue
        set siblings {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set leaf [[$inst findITerm X] getNet]
            if {$leaf eq "NULL"} continue
            if {[llength [sinks_of $leaf CLK]] > 0 && [llength [sinks_of $leaf CLK]] == [loads_of $leaf]} {
                lappend siblings $inst
            }
        }
        if {[llength $siblings] && [source_of $net] eq $source} {
            lappend parents [list $net $siblings]
        }
    }
    return $parents
}

proc nearest_parent {candidates point} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net siblings
        if {[loads_of $net] >= $::max_tree_fanout} continue
        foreach sibling $siblings {
            set far [distance [center $sibling] $point]
            if {$best eq "" || $far < $best_distance} {
                set best [list $net $sibling]
                set best_distance $far
            }
        }
    }
    if {$best eq ""} {
        error "eco_tree: no net of the tree has room for another buffer"
    }
    return $best
}

# Reset and scan enable: a new buffer on the nearest net of the same tree with room.
proc tree_nets {source} {
    global block max_tree_fanout
    set nets {}
    foreach net [$block getNets] {
        if {[loads_of $net] >= $max_tree_fanout} continue
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        if {[source_of $net] eq $source} {
            lappend nets [list $net [list [$driver getInst]]]
        }
    }
    return $nets
}

# one set of trees for every new flop of a change
set reference $reference_of([lindex $new_flops 0])
foreach flop $new_flops {
    foreach pin {CLK RESET_B SCE} {
        if {[source_of [[$reference_of($flop) findITerm $pin] getNet]] ne [source_of [[$reference findITerm $pin] getNet]]} {
            error "eco_tree: [$flop getName] and [$reference getName] need different $pin trees"
        }
    }
}

set clock_parents [leaf_parents [source_of [[$reference findITerm CLK] getNet]]]
set reset_nets [tree_nets [source_of [[$reference findITerm RESET_B] getNet]]]
set enable_nets [tree_nets [source_of [[$reference findITerm SCE] getNet]]]
set new_buffers {}
set index 0
foreach group $groups {
    set middle [mean_center $group]
    lassign [nearest_parent $clock_parents $middle] parent sibling
    lappend new_buffers [add_buffer eco_clock_leaf_$index [[$sibling getMaster] getName] $parent $group CLK]
    puts "eco_tree: eco_clock_leaf_$index for [llength $group] flops, on [$parent getName] beside [$sibling getName]"
    lassign [nearest_parent $reset_nets $middle] parent
    lappend new_buffers [add_buffer eco_reset_$index sg13g2_buf_2 $parent $group RESET_B]
    puts "eco_tree: eco_reset_$index on [$parent getName]"
    lassign [nearest_parent $enable_nets $middle] parent
    lappend new_buffers [add_buffer eco_scan_enable_$index sg13g2_buf_2 $parent $group SCE]
    puts "eco_tree: eco_scan_enable_$index on [$parent getName]"
    incr index
}

# legalize the new buffers alone
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_buffers $inst] >= 0} continue
    set status($inst) [$inst getPlacementStatus]
    set origin($inst) [$inst getOrigin]
    if {$status($inst) eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [array names status] {
    $inst setPlacementStatus $status($inst)
    if {[$inst getOrigin] ne $origin($inst)} {
        error "eco_tree: [$inst getName] moved"
    }
}
check_placement -verbose

# scan chain of the reference flop
# Each chain is walked from its scan input through the scan data pins, across buffers that hold repair
# put on it, and the new flops are inserted into the link whose ends lie nearest to them.
proc chain_next {net {inversions 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && $inversions % 2 == 0} {
            return $iterm
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set found [chain_next [[$inst findITerm X] getNet] $inversions]
        } elseif {[string match sg13g2_inv_* $master]} {
            set found [chain_next [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        } else {
            continue
        }
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}
set links {}
foreach chain $scan_chains {
    lassign $chain chain_in chain_out
    set chain_links {}
    set net [[$block findBTerm $chain_in] getNet]
    while {[set scan_data [chain_next $net]] ne ""} {
        lappend chain_links $scan_data
        set net [[[$scan_data getInst] findITerm Q] getNet]
    }
    if {[lsearch -exact [lmap link $chain_links {$link getInst}] $reference] >= 0} {
        set links $chain_links
        break
    }
}
if {[llength $links] == 0} {
    error "eco_tree: [$reference getName] is in no scan chain"
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && [reaches_port [[$inst findITerm X] getNet] $port]} {
            return 1
        }
    }
    return 0
}
if {![reaches_port $net $chain_out]} {
    error "eco_tree: the chain from $chain_in does not end at $chain_out"
}
puts "eco_tree: chain $chain_in to $chain_out holds [llength $links] flops"

set middle [mean_center $new_flops]
set best ""
for {set index 1} {$index < [llength $links]} {incr index} {
    set from [[lindex $links [expr {$index - 1}]] getInst]
    set to [[lindex $links $index] getInst]
    set far [expr {[distance [center $from] $middle] + [distance [center $to] $middle]}]
    if {$best eq "" || $far < $best_distance} {
        set best $index
        set best_distance $far
    }
}
set from [[lindex $links [expr {$best - 1}]] getInst]
set to_pin [lindex $links $best]

set order [tour $new_flops [center $from]]
set scan_net [$to_pin getNet]
foreach flop $order {
    connect $flop SCD $scan_net
    set scan_net [[$flop findITerm Q] getNet]
}
set to [$to_pin getInst]
connect $to SCD $scan_net
puts "eco_tree: [llength $order] flops inserted between [$from getName] and [$to getName]"

set fh [open $build_dir/eco_3_tree.nets w]
puts $fh [join [lsort -unique $touched] \n]
close $fh

write_db $build_dir/eco_3_tree.odb
