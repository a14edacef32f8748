source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/4_detail.odb
read_sdc $sdc_file
source $::env(RC_SETTINGS)
estimate_parasitics -placement

write_timing_model -library_name rbf_lanes_$corner $build_dir/abstract_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
}
