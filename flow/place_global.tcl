source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_pdn.odb
read_sdc $sdc_file
source $::env(RC_SETTINGS)
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -density $place_density -routability_driven

source [file join [file dirname [info script]] scan_stitch.tcl]
# the scan enable is buffered once the cells have their places, in detailed placement
set_dont_touch [get_nets scan_en]

global_placement -incremental -density $place_density -routability_driven -timing_driven

estimate_parasitics -placement
repair_design

report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/3_global.odb
write_def $build_dir/3_global.def
write_verilog $build_dir/3_global.v
