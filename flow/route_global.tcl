source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_repair.odb
set ::clock_tree_built 1
set repair_stage 1
source [file join [file dirname [info script]] scenes.tcl]
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports
global_route -verbose -congestion_report_file $reports/6_congestion.rpt

# repair on the routes, with the touched nets routed again
estimate_parasitics -global_routing
foreach scene $scene_names {
    puts "route_global: before repair $scene setup [format %.3f [sta::worst_slack -max -scene $scene]] hold [format %.3f [sta::worst_slack -min -scene $scene]]"
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas that the router's bridges cannot cure get diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
foreach scene $scene_names {
    puts "route_global: $scene setup [format %.3f [sta::worst_slack -max -scene $scene]] hold [format %.3f [sta::worst_slack -min -scene $scene]]"
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_electrical.rpt

write_db $build_dir/6_groute.odb
write_guides $build_dir/6_groute.guide
write_global_route_segments $build_dir/6_groute.segments
