source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_groute.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

set reports $build_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# antennas left after the router's own cure get diodes, and the touched nets are routed again
set antenna_count [check_antennas -report_file $reports/7_route_antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $reports/7_route_drc.rpt
    set antenna_count [check_antennas -report_file $reports/7_route_antenna.rpt]
}
puts "route_detail: $antenna_count antenna violations"

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def
