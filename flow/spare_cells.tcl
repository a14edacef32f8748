# spare groups and the revision row, placed fixed before global placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

proc master {name} {
    global db
    set found [$db findMaster $name]
    if {$found eq "NULL"} {
        error "spare_cells: no cell $name"
    }
    return $found
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spare_cells: no net on port $name"
    }
    return [$bterm getNet]
}

# keep-outs: macros and partitions with their halo, blockages, and every fixed cell already placed
set keepouts {}
proc keep_out {box {halo 0}} {
    global keepouts
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        keep_out [$inst getBBox] [to_dbu $macro_halo]
    }
}
foreach blockage [$block getBlockages] {
    keep_out [$blockage getBBox]
}

# free stretches of a row, between the keep-outs that cross its height
proc free_spans {row} {
    global keepouts
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend cut $span
                continue
            }
            if {$x0 > $a} {
                lappend cut [list $a $x0]
            }
            if {$x1 < $b} {
                lappend cut [list $x1 $b]
            }
        }
        set spans $cut
    }
    return $spans
}

# rows by height, so that a footprint can take a row and the rows above it
set rows_by_y [dict create]
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_step [to_dbu $row_height]
set site_step [to_dbu $site_width]

# The lowest left corner, nearest to the point, at which a footprint of the given width and number of rows
# fits on free sites. Rows are tried from the nearest outwards.
proc find_sites {x y width rows} {
    global rows_by_y row_step site_step
    set best ""
    set best_distance 0
    foreach bottom [dict keys $rows_by_y] {
        set distance_y [expr {abs($bottom + $rows * $row_step / 2 - $y)}]
        if {$best ne "" && $distance_y >= $best_distance} continue
        set spans {}
        set fits 1
        for {set index 0} {$index < $rows} {incr index} {
            set key [expr {$bottom + $index * $row_step}]
            if {![dict exists $rows_by_y $key]} {
                set fits 0
                break
            }
            set row_spans {}
            foreach row [dict get $rows_by_y $key] {
                lappend row_spans {*}[free_spans $row]
            }
            set spans [expr {$index == 0 ? $row_spans : [intersect_spans $spans $row_spans]}]
        }
        if {!$fits} continue
        set origin [[lindex [dict get $rows_by_y $bottom] 0] getBBox]
        foreach span $spans {
            lassign $span a b
            set a [expr {[$origin xMin] + int(ceil(($a - [$origin xMin]) / double($site_step))) * $site_step}]
            if {$b - $a < $width} continue
            set left [expr {round(($x - $width / 2 - [$origin xMin]) / double($site_step)) * $site_step + [$origin xMin]}]
            set left [expr {min(max($left, $a), $b - $width)}]
            set left [expr {[$origin xMin] + (($left - [$origin xMin]) / $site_step) * $site_step}]
            set distance [expr {abs($left + $width / 2 - $x) + $distance_y}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $left $bottom]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "spare_cells: no free sites near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
    }
    return $best
}

proc intersect_spans {first second} {
    set result {}
    foreach one $first {
        foreach two $second {
            set a [expr {max([lindex $one 0], [lindex $two 0])}]
            set b [expr {min([lindex $one 1], [lindex $two 1])}]
            if {$b > $a} {
                lappend result [list $a $b]
            }
        }
    }
    return $result
}

# a cell fixed on the row at its left corner, in the row's orientation
proc place_fixed {inst x y} {
    global rows_by_y
    $inst setOrient [[lindex [dict get $rows_by_y $y] 0] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    keep_out [$inst getBBox]
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "spare_cells: net $name exists"
    }
    return $net
}

# Tie cells of one group: a new cell of the kind once the last has its fanout. Returns the cells made.
proc tie_inputs {prefix kind iterms} {
    global block tie_fanout spare_tie_low spare_tie_high
    set cell [expr {$kind eq "low" ? $spare_tie_low : $spare_tie_high}]
    set pin [expr {$kind eq "low" ? "L_LO" : "L_HI"}]
    set ties {}
    set count 0
    foreach iterm $iterms {
        if {$count % $tie_fanout == 0} {
            set name ${prefix}_tie${kind}_[llength $ties]
            set tie [odb::dbInst_create $block [master $cell] $name]
            set net [new_net ${name}_out]
            [$tie findITerm $pin] connect $net
            lappend ties $tie
        }
        $iterm connect $net
        incr count
    }
    return $ties
}

# middle of the register port's pins, beside which its read multiplexer is placed
set register_pins {}
foreach bterm [$block getBTerms] {
    if {[string match "reg_*" [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend register_pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[llength $register_pins]} {
    set register_port_x [expr {([tcl::mathfunc::min {*}$register_pins] + [tcl::mathfunc::max {*}$register_pins]) / 2}]
}

# spare clock gates: enable tied low, test enable from test_mode, clock from the clock port
set test_mode [port_net test_mode]
set clock_net [port_net clk_core]
set gate_nets [dict create]
foreach {gate owner} $spare_gates {
    set inst [odb::dbInst_create $block [master sg13g2_slgcp_1] $gate]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SCE] connect $test_mode
    set net [new_net ${gate}_clock]
    [$inst findITerm GCLK] connect $net
    tie_inputs $gate low [list [$inst findITerm GATE]]
    dict set gate_nets $gate $net
}

# the revision row: each bit's pair side by side, bit 0 at the west end
set revision_cells {}
foreach inst [$block getInsts] {
    if {[regexp {g_revision\\?\[(\d+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> bit kind]} {
        lappend revision_cells [list $bit [expr {$kind eq "high" ? 0 : 1}] $inst]
    }
}
if {[llength $revision_cells]} {
    set revision_cells [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $revision_cells]] { lindex $entry 2 }]
    set width 0
    foreach inst $revision_cells {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [find_sites $register_port_x [expr {[$core yMax]}] $width 1] x y
    foreach inst $revision_cells {
        place_fixed $inst $x $y
        incr x [[$inst getMaster] getWidth]
    }
    puts "spare_cells: revision row of [llength $revision_cells] cells at\
        ([format %.2f [expr {[lindex [[lindex $revision_cells 0] getLocation] 0] / double($dbu)}]],\
        [format %.2f [expr {$y / double($dbu)}]])"
}

# The groups: logic cells in the upper row, the flops in the lower one. Logic inputs and flop data are
# tied low and the clears high. The flops take the scan enable and hang on their clock, and the scan data
# pins stay open until the chains are stitched.
set scan_enable [port_net scan_en]
set logic_cells {}
foreach {cell count} $spare_logic {
    for {set index 0} {$index < $count} {incr index} {
        lappend logic_cells $cell
    }
}
set flop_count [llength $spare_flop_clocks]
set group_width 0
set logic_width 0
foreach cell $logic_cells {
    incr logic_width [[master $cell] getWidth]
}
set flop_width [expr {$flop_count * [[master $spare_flop] getWidth]}]
set low_inputs [expr {$flop_count}]
foreach cell $logic_cells {
    foreach mterm [[master $cell] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr low_inputs
        }
    }
}
set tie_width [expr {(($low_inputs + $tie_fanout - 1) / $tie_fanout) * [[master $spare_tie_low] getWidth] \
    + (($flop_count + $tie_fanout - 1) / $tie_fanout) * [[master $spare_tie_high] getWidth]}]
set group_width [expr {max($logic_width + $tie_width, $flop_width)}]

# Group sites. A partition has them on a grid over its standard-cell area, a point inside a keep-out
# being no site. The top has two beside the register port, whose flops take clk_reg, two in the north
# band between the tables, two along the spine beside the north partitions and two in the south band.
set spare_sites {}
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [$core dx]
set core_height [$core dy]
if {$design eq "rbf_lanes"} {
    set columns [expr {max(1, int($core_width / double([to_dbu $spare_pitch])))}]
    set lines [expr {max(1, int($core_height / double([to_dbu $spare_pitch])))}]
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
            set y [expr {$core_bottom + ($line + 0.5) * $core_height / $lines}]
            set inside 0
            foreach keepout $keepouts {
                lassign $keepout x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend spare_sites [list grid [expr {round($x)}] [expr {round($y)}]]
            }
        }
    }
} else {
    set south_top [expr {$core_bottom + $core_height}]
    set north_bottom $core_bottom
    set west_right $core_left
    set east_left [expr {$core_left + $core_width}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        set box [$inst getBBox]
        set south_top [expr {min($south_top, [$box yMin])}]
        set north_bottom [expr {max($north_bottom, [$box yMin])}]
        if {[$box xMin] == $core_left} {
            set west_right [$box xMax]
        } else {
            set east_left [$box xMin]
        }
    }
    set north_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
        }
    }
    set core_top [expr {$core_bottom + $core_height}]
    set spine_x [expr {($west_right + $east_left) / 2}]
    set north_y [expr {($north_top + $core_top) / 2}]
    set south_y [expr {($core_bottom + $south_top) / 2}]
    set register_x $register_port_x
    set offset [to_dbu $spare_register_offset]
    lappend spare_sites [list register [expr {$register_x - $offset}] $core_top]
    lappend spare_sites [list register [expr {$register_x + $offset}] $core_top]
    # the north band's groups between the tables, beside the generator, clear of the rows under the
    # tables that carry their pins' wires
    set table_right $core_left
    set table_left [expr {$core_left + $core_width}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $partition_master || [$box yMin] < $north_top} continue
        if {[$box xMin] == $core_left} {
            set table_right [$box xMax]
        } else {
            set table_left [$box xMin]
        }
    }
    lappend spare_sites [list north [expr {(3 * $table_right + $table_left) / 4}] $north_y]
    lappend spare_sites [list north [expr {($table_right + 3 * $table_left) / 4}] $north_y]
    set north_height [expr {$north_top - $north_bottom}]
    lappend spare_sites [list spine $spine_x [expr {$north_bottom + $north_height / 3}]]
    lappend spare_sites [list spine $spine_x [expr {$north_bottom + 2 * $north_height / 3}]]
    lappend spare_sites [list south [expr {$core_left + $core_width / 4}] $south_y]
    lappend spare_sites [list south [expr {$core_left + 3 * $core_width / 4}] $south_y]
}

set groups 0
set cells 0
foreach site $spare_sites {
    lassign $site kind anchor_x anchor_y
    set prefix spare_[format %02d $groups]
    lassign [find_sites $anchor_x $anchor_y $group_width 2] x y
    set low {}
    set high {}

    set flop_x $x
    set index 0
    foreach clock $spare_flop_clocks {
        set flop [odb::dbInst_create $block [master $spare_flop] ${prefix}_flop_$index]
        if {$kind eq "register"} {
            [$flop findITerm CLK] connect [port_net clk_reg]
        } else {
            [$flop findITerm CLK] connect [dict get $gate_nets $clock]
        }
        [$flop findITerm SCE] connect $scan_enable
        lappend low [$flop findITerm D]
        lappend high [$flop findITerm RESET_B]
        place_fixed $flop $flop_x $y
        incr flop_x [[$flop getMaster] getWidth]
        incr index
    }

    set logic {}
    set counts [dict create]
    foreach cell $logic_cells {
        set kind_name [regsub {^sg13g2_} [regsub {_\d+$} $cell {}] {}]
        dict incr counts $kind_name
        set inst [odb::dbInst_create $block [master $cell] ${prefix}_${kind_name}_[expr {[dict get $counts $kind_name] - 1}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend low $iterm
            }
        }
        lappend logic $inst
    }
    set ties [concat [tie_inputs $prefix low $low] [tie_inputs $prefix high $high]]
    set logic_x $x
    set upper [expr {$y + $row_step}]
    foreach inst [concat $logic $ties] {
        place_fixed $inst $logic_x $upper
        incr logic_x [[$inst getMaster] getWidth]
    }
    incr groups
    incr cells [expr {$flop_count + [llength $logic] + [llength $ties]}]
    puts "spare_cells: $prefix ($kind) at ([format %.2f [expr {$x / double($dbu)}]], [format %.2f [expr {$y / double($dbu)}]])"
}

# kept by every later repair, resizing and buffering, with the tie nets; the flops stay free of this,
# since the tree builder reconnects their clocks, and no repair may resize a scan flop
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {!([string match "spare_*" $name] && $cell ne $spare_flop || [string match "*g_revision*" $name])} continue
    $inst setDoNotTouch 1
    if {[string match "sg13g2_tie*" $cell]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
puts "spare_cells: $groups groups, $cells cells, [expr {[llength $spare_gates] / 2}] clock gates"
