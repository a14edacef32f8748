# south edge in the link block's order: per lane from lane 0 at the west, its 12 input bits, its input
# valid, its 16 output bits and its output valid; frame, core clock and core reset between lanes 3 and 4
set south_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend south_pins in_frame clk_core rst_core_n
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend south_pins "in_data\[[expr {12 * $lane + $bit}]\]"
    }
    lappend south_pins "in_valid\[$lane\]"
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend south_pins "out_data\[[expr {16 * $lane + $bit}]\]"
    }
    lappend south_pins "out_valid\[$lane\]"
}

set die [$block getDieArea]
set pin_step [expr {floor(($core_right - $core_left) / [llength $south_pins] / $site_width) * $site_width}]
set x [snap [expr {$core_middle_x - ([llength $south_pins] - 1) * $pin_step / 2}] $site_width]
foreach name $south_pins {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins_south: no port $name"
    }
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x [microns [$die yMin]]] -force_to_die_boundary
    set x [expr {$x + $pin_step}]
}
