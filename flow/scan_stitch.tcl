set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port that a flop's clock comes from, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# a chain must not end on the first stage of a synchronizer, nor on a flop that already drives a port
proc unfit_chain_end {inst} {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL" && [llength [$q_net getBTerms]]} {
        return 1
    }
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
        return 1
    }
    set driver [driver_of $d_net]
    if {$driver eq ""} {
        return 0
    }
    set source [$driver getInst]
    if {[string match "sg13g2_tie*" [[$source getMaster] getName]]} {
        return 1
    }
    expr {[is_scan_flop $source] && [clock_port $source] ne [clock_port $inst]}
}

# The flops of a chain are visited in bands of rows, serpentine, from the band furthest from the chain's
# scan output to the nearest, so that the chain ends beside its pin.
proc chain_order {flops end_x end_y} {
    global block dbu core scan_band
    set entries {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {[$box xMin] / double($dbu)}]
        set y [expr {[$box yMin] / double($dbu)}]
        set band [expr {int(($y - [$core yMin] / double($dbu)) / $scan_band)}]
        lappend entries [list $band $x $inst]
    }
    set bands [lsort -integer -unique [lmap entry $entries { lindex $entry 0 }]]
    set end_band [expr {int(($end_y - [$core yMin] / double($dbu)) / $scan_band)}]
    set bands [lsort -integer -decreasing -command [list apply {{end a b} {
        expr {abs($a - $end) - abs($b - $end)}
    }} $end_band] $bands]
    set east_end [expr {$end_x > ([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set order {}
    set count [llength $bands]
    for {set i 0} {$i < $count} {incr i} {
        set band [lindex $bands $i]
        set members [lsearch -all -inline -index 0 -integer $entries $band]
        set ascending [expr {(($count - 1 - $i) % 2 == 0) == $east_end}]
        set members [lsort -real -index 1 [expr {$ascending ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap entry $members { lindex $entry 2 }]
    }

    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0 && [unfit_chain_end [lindex $order $i]]} {incr i -1} {}
    if {$i < 0} {
        error "scan_stitch: no flop can end the chain"
    }
    if {$i != $last} {
        set fit [lindex $order $i]
        set order [lreplace $order $i $i]
        lappend order $fit
    }
    return $order
}

proc stitch {name scan_in scan_out flops} {
    global block dbu
    set pin_box [[lindex [[$block findBTerm $scan_out] getBPins] 0] getBBox]
    set order [chain_order $flops [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]

    set previous [port_net $scan_in]
    set link 0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_${name}_[incr link]"]
        }
        set previous [$q getNet]
    }
    move_output $scan_out $previous
    puts "scan_stitch: chain $name, [llength $order] flops, from $scan_in to $scan_out"
}

# the scan outputs are tied low in the RTL: the port leaves its tie net for the chain's last net
proc move_output {port net} {
    global block
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_if_unread $old
    }
    $bterm connect $net
}

proc remove_if_unread {net} {
    if {[llength [$net getBTerms]]} return
    set readers [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
    if {[llength $readers]} return
    set driver [driver_of $net]
    if {$driver ne ""} {
        set source [$driver getInst]
        $driver disconnect
        if {[string match "sg13g2_tie*" [[$source getMaster] getName]]} {
            set used 0
            foreach iterm [$source getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $source
            }
        }
    }
    odb::dbNet_destroy $net
}

# the free flop nearest to an instance pin, among those fit to end a chain, so that no synchronizer stage
# drives a partition's scan pin
proc nearest_flop {iterm candidates taken} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst $candidates {
        if {[lsearch -exact $taken $inst] >= 0 || [unfit_chain_end $inst]} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no free flop for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $best
}

set flops [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? $inst : ""} }] ""]

if {$design eq "rbf_lanes"} {
    # each lane's flops, and the shared ones split by height to balance the two chains
    set members {}
    set shared {}
    foreach inst $flops {
        set owner ""
        foreach chain $scan_chains {
            if {[string match "[lindex $chain 2]*" [$inst getName]]} {
                set owner [lindex $chain 2]
            }
        }
        if {$owner eq ""} {
            lappend shared [list [lindex [$inst getLocation] 1] $inst]
        } else {
            dict lappend members $owner $inst
        }
    }
    set shared [lmap entry [lsort -integer -index 0 $shared] { lindex $entry 1 }]
    set south [lindex $scan_chains 0 2]
    set north [lindex $scan_chains 1 2]
    set half [expr {[llength $flops] / 2}]
    set take [expr {max(0, min([llength $shared], $half - [llength [dict get $members $south]]))}]
    dict lappend members $south {*}[lrange $shared 0 [expr {$take - 1}]]
    dict lappend members $north {*}[lrange $shared $take end]
    foreach chain $scan_chains {
        lassign $chain scan_in scan_out owner
        stitch [string trimright $owner .] $scan_in $scan_out [dict get $members $owner]
    }
} else {
    # Each partition chain starts and ends on a top flop beside the partition's scan pins, so that the
    # partition's scan ports are timed against top flops and not against the top's scan ports, whose own
    # budgets would leave nothing for the wire to the partition.
    set core_flops [lsearch -all -inline -not [lmap inst $flops { expr {[clock_port $inst] eq "clk_core" ? $inst : ""} }] ""]
    set taken {}
    set links {}
    dict for {name chains} $partition_chains {
        set inst [$block findInst $name]
        foreach local {0 1} chain $chains {
            set head [nearest_flop [$inst findITerm "scan_in\[$local\]"] $core_flops $taken]
            lappend taken $head
            set tail [nearest_flop [$inst findITerm "scan_out\[$local\]"] $core_flops $taken]
            lappend taken $tail
            lappend links [list $inst $local $chain $head $tail]
        }
    }

    # the top's flops by clock
    foreach chain $scan_chains {
        lassign $chain scan_in scan_out clock
        set members [lsearch -all -inline -not [lmap inst $flops {
            expr {[clock_port $inst] eq $clock && [lsearch -exact $taken $inst] < 0 ? $inst : ""}
        }] ""]
        stitch $clock $scan_in $scan_out $members
    }
    if {[llength $flops] != [llength [lsearch -all -inline -not [lmap inst $flops { clock_port $inst }] ""]]} {
        error "scan_stitch: flops without a clock port"
    }

    # partition chains: scan input, head flop, partition, tail flop, scan output
    foreach link $links {
        lassign $link inst local chain head tail
        set name [$inst getName]
        [$head findITerm SCD] connect [port_net "scan_in\[$chain\]"]
        set input [$inst findITerm "scan_in\[$local\]"]
        set old [$input getNet]
        if {$old ne "NULL"} {
            $input disconnect
            remove_if_unread $old
        }
        set q [$head findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_${name}_head_$local"]
        }
        $input connect [$q getNet]
        # the partition's output leaves the port's net, which keeps the port's name
        set output [$inst findITerm "scan_out\[$local\]"]
        if {[$output getNet] ne "NULL"} {
            $output disconnect
        }
        set net [odb::dbNet_create $block "scan_${name}_$local"]
        $output connect $net
        [$tail findITerm SCD] connect $net
        set q [$tail findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_${name}_tail_$local"]
        }
        move_output "scan_out\[$chain\]" [$q getNet]
        puts "scan_stitch: chain $chain, [$head getName] and [$tail getName] around $name scan $local"
    }
}
