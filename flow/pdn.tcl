source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/1_floorplan.odb

# supply connections, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rails join TopMetal1 by stacked vias. Metal5 carries supply only over the SRAMs, because
# Metal5 straps across the rows block those stacks (PDN-0179) and take horizontal routing tracks.
if {$design eq "rbf_lanes"} {
    define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
} else {
    define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
}
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
if {$design eq "rbf_top"} {
    add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset
    add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}
}

# SRAMs: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -macro -name sram_grid -cells [list $::env(RING_MASTER) $::env(TABLE_MASTER)] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# partitions: the top's TopMetal2 straps join their TopMetal1 supply pins
if {$design eq "rbf_top"} {
    define_pdn_grid -macro -name partition_grid -cells rbf_lanes -grid_over_boundary
    add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
}

pdngen

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
