source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_global.odb
read_sdc $sdc_file
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_detail_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/4_detail_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_detail_electrical.rpt

write_db $build_dir/4_detail.odb
write_def $build_dir/4_detail.def
write_verilog $build_dir/4_detail.v

# congestion of a trial global route, for the record only
global_route -allow_congestion -congestion_report_file $reports/4_detail_congestion.rpt
