source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/7_route.odb

# plain fill cells only, since the decap cells break Metal1 spacing (M1.b) beside routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/8_fill.odb
