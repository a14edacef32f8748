source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/eco_4_route.odb

# the plain fill cells of the fill stage, in the gaps that the new cells left
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/eco_5_fill.odb
