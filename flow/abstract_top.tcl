source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
