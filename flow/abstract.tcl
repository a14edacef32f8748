source [file join [file dirname [info script]] common.tcl]

# The views are timed from the routed layout with its tree. The SDC has no driving cell, because
# write_timing_model would count the driver of the clock port into every arc of the view.
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

write_timing_model -library_name rbf_lanes_$corner $build_dir/abstract_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
}
