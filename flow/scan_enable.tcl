# scan enable tree
# The enable is buffered here, on the placed loads and after the reset cells have moved to their ports:
# the loads are split by location into groups of at most scan_enable_fanout, the leaf groups no wider
# than scan_enable_span, and each group gets a buffer at its centre, which detailed placement legalizes.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
unset_dont_touch [get_nets scan_en]

proc load_points {iterms} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y $iterm]
    }
    return $points
}

proc extent {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# groups of at most the fanout, split evenly across the wider side
proc split_groups {points fanout span} {
    lassign [extent $points] width height
    set count [llength $points]
    if {$count <= $fanout && ($span <= 0 || $width + $height <= $span) || $count == 1} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set half [expr {$groups == 1 ? $count / 2 : $count * (($groups + 1) / 2) / $groups}]
    concat [split_groups [lrange $points 0 [expr {$half - 1}]] $fanout $span] \
        [split_groups [lrange $points $half end] $fanout $span]
}

proc add_buffer {master group name} {
    global block enable_net root
    set sum_x 0
    set sum_y 0
    foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable_net
    set root $buffer
    list $x $y [$buffer findITerm A]
}

set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set points [load_points $loads]
set level 0
set buffers 0
set levels {}
while {[llength $points] > 1} {
    incr level
    set master [$db findMaster [lindex $scan_enable_cells [expr {$level == 1 ? 0 : 1}]]]
    set span [expr {$level == 1 ? int($scan_enable_span * $dbu) : 0}]
    set widest 0
    set next {}
    foreach group [split_groups $points $scan_enable_fanout $span] {
        lassign [extent $group] width height
        set widest [expr {max($widest, $width + $height)}]
        lappend next [add_buffer $master $group scan_enable_${level}_[incr buffers]]
    }
    lappend levels [format "%d %s (widest group %.0f um)" [llength $next] [$master getName] [expr {$widest / double($dbu)}]]
    set points $next
}

# The root stays at the centre of its loads and a buffer beside the port drives it. With the root at the
# port, its wire spanned the top's die and reached 1.14 ns of transition at the slow corner. The tree is
# kept out of later repairs, which would otherwise rebuild it into chains of small buffers (16 levels deep).
set pin_box [[lindex [$enable_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set port_cell [lindex $scan_enable_cells 1]
add_buffer [$db findMaster $port_cell] [list [list $pin_x $pin_y [$root findITerm A]]] scan_enable_port
lappend levels "1 $port_cell beside the port"
incr buffers

set_dont_touch [get_nets [list scan_en scan_enable_*]]
set_dont_touch [get_cells scan_enable_*]
puts "scan_enable: [llength $loads] loads, $buffers buffers in $level levels: [join $levels {, }]"
