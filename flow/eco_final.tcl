source [file join [file dirname [info script]] common.tcl]

read_def $build_dir/eco_3_splice.def
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)

# the spliced wiring: no open, dead end or ring beyond those of the start, and no antenna
set fh [open $build_dir/eco_1_change.wiring]
set start_faults [string trim [read $fh]]
close $fh
source $::env(WIRING_CHECK)
set faults [wiring_faults]
if {$faults > $start_faults} {
    error "eco_final: $faults wiring faults, the start $start_faults"
}
set reports $build_dir/reports
file mkdir $reports
set antenna_count [check_antennas -report_file $reports/final_antenna.rpt]
if {$antenna_count > 0} {
    error "eco_final: $antenna_count antenna violations"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# extracted timing of every mode and corner, for the record
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_spef $build_dir/final.spef
report_design_area
foreach scene $scene_names {
    puts "eco_final: $scene setup [format %.3f [sta::worst_slack -max -scene $scene]] hold [format %.3f [sta::worst_slack -min -scene $scene]]"
}
report_tns
report_tns -min
report_clock_skew > $reports/final_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
