source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/eco_5_fill.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# extracted timing of every mode and corner, for the record
set reports $build_dir/reports
file mkdir $reports
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_spef $build_dir/final.spef
report_design_area
foreach scene $scene_names {
    puts "final: $scene setup [format %.3f [sta::worst_slack -max -scene $scene]] hold [format %.3f [sta::worst_slack -min -scene $scene]]"
}
report_tns
report_tns -min
report_clock_skew > $reports/final_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
