# The core clock runs as one unbranched trunk from its south pin up the spine to the point midway
# between the partitions' clock pins, so that the four partitions start equidistant from the split.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pin_x {}
set pin_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    lassign [[$inst findITerm $clock_port] getAvgXY] found x y
    if {!$found} {
        error "clock_trunk: no place for [$inst getName]/$clock_port"
    }
    lappend pin_x $x
    lappend pin_y $y
}
if {[llength $pin_x] != 4} {
    error "clock_trunk: [llength $pin_x] partition clock pins, 4 expected"
}
set split_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0 / $dbu}]
set split_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0 / $dbu}]

set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set length [expr {abs($split_x - $port_x) + abs($split_y - $port_y)}]
set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
puts "clock_trunk: $clock_port from ([format %.1f $port_x], [format %.1f $port_y]) to the split at\
    ([format %.1f $split_x], [format %.1f $split_y]), [format %.0f $length] um in $stages stages"

# each buffer takes over every load of the net before it, so the last one drives the whole tree
set net [get_nets $clock_port]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$port_x + ($split_x - $port_x) * $stage / $stages}]
    set y [expr {$port_y + ($split_y - $port_y) * $stage / $stages}]
    set buffer [insert_buffer -net $net -buffer_cell $trunk_buffer -location [list $x $y] \
        -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
set trunk_end [get_full_name $net]
