source [file join [file dirname [info script]] common.tcl]

# The top's timing model is written from the routed layout with the sign-off parasitics of its corner,
# in a session of its own for each mode and corner. The SDC has no driving cell, because
# write_timing_model would count the driver of the clock port into every arc of the model.
read_db $build_dir/final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set mode $::env(VIEW_MODE)
write_timing_model -library_name ${design}_${mode}_$corner $::env(VIEW_MODEL)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
