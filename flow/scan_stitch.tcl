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

# Cells that detailed placement moves beside a reset port: those that the port reaches through buffers
# alone. A chain must not begin on one, or its scan input's wire follows the cell across the die (at the top,
# 2.5 mm from the north edge to rst_core_n's pin, which left the timing model of scan_in[9] 33 ps optimistic).
set reset_cells [dict create]
if {[info exists reset_ports]} {
    foreach port $reset_ports {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                } else {
                    dict set reset_cells $inst 1
                }
            }
        }
    }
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

    global reset_cells
    for {set i 0} {$i < [llength $order] && [dict exists $reset_cells [lindex $order $i]]} {incr i} {}
    if {$i > 0 && $i < [llength $order]} {
        set first [lindex $order $i]
        set order [linsert [lreplace $order $i $i] 0 $first]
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

set flops [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? $inst : ""} }] ""]

if {$design eq "rbf_lanes"} {
    # each lane's flops, its spare flops by their clock gate, and the shared ones split by height to
    # balance the two chains
    set members {}
    set shared {}
    foreach inst $flops {
        set owner ""
        foreach chain $scan_chains {
            if {[string match "[lindex $chain 2]*" [$inst getName]]} {
                set owner [lindex $chain 2]
            }
        }
        if {[string match "spare_*" [$inst getName]]} {
            set owner [dict get $spare_gates [[[driver_of [[$inst findITerm CLK] getNet]] getInst] getName]]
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
    # The scan stages of the partition chains (rbf_top) take the chain at their data input in every mode, so
    # their scan data input is tied to it and they stay out of the top's own chains.
    set stages {}
    foreach inst $flops {
        set d_net [[$inst findITerm D] getNet]
        if {$d_net eq "NULL"} continue
        set chain_net 0
        foreach bterm [$d_net getBTerms] {
            if {[string match "scan_in*" [$bterm getName]]} {
                set chain_net 1
            }
        }
        foreach iterm [$d_net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition_master && [string match "scan_out*" [[$iterm getMTerm] getName]]} {
                set chain_net 1
            }
        }
        if {$chain_net} {
            [$inst findITerm SCD] connect $d_net
            lappend stages $inst
        }
    }
    set expected [expr {2 * [llength [concat {*}[dict values $partition_chains]]]}]
    if {[llength $stages] != $expected} {
        error "scan_stitch: [llength $stages] scan stages of partition chains, $expected expected"
    }
    puts "scan_stitch: [llength $stages] scan stages of the partition chains"

    # the top's flops by clock
    foreach chain $scan_chains {
        lassign $chain scan_in scan_out clock
        set members [lsearch -all -inline -not [lmap inst $flops {
            expr {[clock_port $inst] eq $clock && [lsearch -exact $stages $inst] < 0 ? $inst : ""}
        }] ""]
        stitch $clock $scan_in $scan_out $members
    }
    if {[llength $flops] != [llength [lsearch -all -inline -not [lmap inst $flops { clock_port $inst }] ""]]} {
        error "scan_stitch: flops without a clock port"
    }
}
