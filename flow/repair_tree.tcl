source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_cts.odb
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

# setup, then hold, over both modes at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_design_area
foreach scene $scene_names {
    puts "repair_tree: $scene setup [format %.3f [sta::worst_slack -max -scene $scene]] hold [format %.3f [sta::worst_slack -min -scene $scene]]"
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_repair_electrical.rpt

write_db $build_dir/5_repair.odb
write_def $build_dir/5_repair.def
