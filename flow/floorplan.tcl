source [file join [file dirname [info script]] common.tcl]

read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file
source $::env(RC_SETTINGS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc snap {value step {origin 0.0}} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# area to place, counted with the scan flops that replace the plain ones
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "rbf_lanes"} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set owned_area [expr {($cell_area + $macro_area) / $utilization}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, area at $utilization [format %.0f $owned_area] um2"

lassign $core_margin margin_bottom margin_top margin_left margin_right

if {![llength $partitions]} {
    # partition: near-square core
    set side [expr {sqrt($owned_area)}]
    set core_width [expr {ceil($side / $site_width) * $site_width}]
    set core_height [expr {ceil($side / $row_height) * $row_height}]
} else {
    # top: partitions in two columns with the spine between them, the south band below and the
    # north band above; the bands and the spine hold the area that the top owns
    set block_master [[lindex $partitions 0] getMaster]
    set partition_width [microns [$block_master getWidth]]
    set partition_height [microns [$block_master getHeight]]
    set tables [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TABLE_MASTER)} continue
        set inst
    }]
    set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
    set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
    set north_least [expr {$table_height + $macro_halo + $table_rows * $row_height}]
    set columns_height [expr {2 * $partition_height + $partition_channel}]
    set channels_area [expr {2 * $partition_width * $partition_channel}]
    set partitions_area [expr {4 * $partition_width * $partition_height}]

    # square first, then the north band at its least and the spine widened to carry the area
    set side [expr {sqrt($owned_area + $partitions_area + $channels_area)}]
    set north_band [expr {$side - $south_band - $columns_height}]
    if {$north_band < $north_least} {
        set north_band $north_least
    }
    set core_height [expr {$south_band + $columns_height + $north_band}]
    set core_width [expr {($owned_area + $partitions_area + $channels_area) / $core_height}]
    set core_width [expr {max($core_width, 2 * $partition_width + $spine_least, 2 * $table_width + 4 * $macro_halo)}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set spine [expr {$core_width - 2 * $partition_width}]
    set north_band [expr {$core_height - $south_band - $columns_height}]
    puts "floorplan: spine [format %.2f $spine] um, south band $south_band um, north band [format %.2f $north_band] um"
}

# the outline frozen with the RTL stands, whatever the netlist's area
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
    if {[llength $partitions]} {
        set spine [expr {$core_width - 2 * $partition_width}]
        set north_band [expr {$core_height - $south_band - $columns_height}]
        puts "floorplan: frozen core, spine [format %.2f $spine] um, north band [format %.2f $north_band] um"
    }
}

set core_left $margin_left
set core_bottom $margin_bottom
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $margin_right}] [expr {$core_top + $margin_top}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um"

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core_middle_x [expr {($core_left + $core_right) / 2}]
set core_middle_y [expr {($core_bottom + $core_top) / 2}]

if {![llength $partitions]} {
    # ring SRAMs: lane 0 flush with the south edge (MX), lane 1 flush with the north edge (R0), so that
    # the pins on the macro's long edge face the middle of the partition
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $::env(RING_MASTER)} continue
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        set x [snap [expr {$core_middle_x - $width / 2}] $site_width $core_left]
        if {[string match "u_lane0*" [$inst getName]]} {
            place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
        } else {
            set y [expr {$core_bottom + floor(($core_height - $height) / $row_height) * $row_height}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        }
        $inst setPlacementStatus FIRM
    }

    # Pins in three groups. The sample and output data sit on the south edge at the east corner: in a
    # south partition they go straight down into the south band, and in a north partition into the plain
    # channel and from there down the spine. The updates, skews and scan sit at the north end of the east
    # edge, so that a north partition's come straight from the north band. The spine beside a partition
    # then carries only what passes it. Clock, reset and test pins sit at the middle of the east edge.
    set data_pins {}
    foreach bit {0 1} {
        for {set i 0} {$i < 12} {incr i} {
            lappend data_pins "lane_in_data\[[expr {12 * $bit + $i}]\]"
        }
        lappend data_pins "lane_in_valid\[$bit\]"
        for {set i 0} {$i < 16} {incr i} {
            lappend data_pins "lane_out_data\[[expr {16 * $bit + $i}]\]"
        }
        lappend data_pins "lane_out_valid\[$bit\]" "cfg_lane_en\[$bit\]"
    }
    lappend data_pins frame_in zone_tick

    set middle_pins {clk_core rst_core_n scan_en test_mode}

    set control_pins {upd_valid upd_load}
    for {set i 0} {$i < 5} {incr i} {
        lappend control_pins "upd_slot\[$i\]"
    }
    for {set i 0} {$i < 22} {incr i} {
        lappend control_pins "upd_delay\[$i\]"
    }
    for {set i 0} {$i < 16} {incr i} {
        lappend control_pins "upd_slope\[$i\]"
    }
    for {set i 0} {$i < 18} {incr i} {
        lappend control_pins "cfg_skew\[$i\]"
    }
    lappend control_pins "scan_in\[0\]" "scan_out\[0\]" "scan_in\[1\]" "scan_out\[1\]"

    set pin_count [expr {[llength $data_pins] + [llength $middle_pins] + [llength $control_pins]}]
    if {$pin_count != [llength [$block getBTerms]]} {
        error "floorplan: $pin_count pins ordered, [llength [$block getBTerms]] ports"
    }
    set die_right [microns [[$block getDieArea] xMax]]
    set x [snap [expr {$core_right - $pin_end_gap}] $site_width]
    foreach name $data_pins {
        place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
        set x [expr {$x - $south_pin_step}]
    }
    set y [snap [expr {$core_middle_y - ([llength $middle_pins] - 1) * $pin_step / 2}] 0.42]
    foreach name $middle_pins {
        place_pin -pin_name $name -layer $pin_layer -location [list $die_right $y] -force_to_die_boundary
        set y [expr {$y + $pin_step}]
    }
    set y [snap [expr {$core_top - $pin_end_gap - ([llength $control_pins] - 1) * $pin_step}] 0.42]
    foreach name $control_pins {
        place_pin -pin_name $name -layer $pin_layer -location [list $die_right $y] -force_to_die_boundary
        set y [expr {$y + $pin_step}]
    }
} else {
    # partitions: west column R0, east column MY, so that every partition's pins face the spine
    set west_x $core_left
    set east_x [expr {$core_right - $partition_width}]
    set south_y [expr {$core_bottom + $south_band}]
    set north_y [expr {$south_y + $partition_height + $partition_channel}]
    set slots [dict create \
        u_lanes0 [list $west_x $south_y R0] \
        u_lanes1 [list $west_x $north_y R0] \
        u_lanes2 [list $east_x $north_y MY] \
        u_lanes3 [list $east_x $south_y MY]]
    foreach inst $partitions {
        lassign [dict get $slots [$inst getName]] x y orientation
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }

    # The spine beside the south partitions is kept for the wires that cross the die and their repeaters:
    # the north partitions' data and the south partitions' updates pass there. A soft blockage keeps the
    # placer out of it, so the top's logic goes to the bands and to the spine beside the north partitions,
    # which carries fewer wires. Buffers that later repairs insert may still be legalized into it.
    set spine_left [expr {$west_x + $partition_width}]
    set spine_blockage [odb::dbBlockage_create $block [expr {round($spine_left * $dbu)}] [expr {round($south_y * $dbu)}] \
        [expr {round(($spine_left + $spine) * $dbu)}] [expr {round($north_y * $dbu)}]]
    $spine_blockage setSoft


    # Tables in the north corners (R0, pins facing south), flush with the north edge and the outer edges.
    # The generator and the register port then take the middle of the band, above the spine's mouth,
    # and the rows under each table hold its read registers and the wires to the middle.
    foreach inst $tables {
        set master [$inst getMaster]
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        set y [expr {$core_bottom + floor(($core_height - $height) / $row_height) * $row_height}]
        if {[string match "*u_geom*" [$inst getName]]} {
            set x $core_left
        } else {
            set x [expr {$core_left + floor(($core_width - $width) / $site_width) * $site_width}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
    }

    source [file join [file dirname [info script]] pins_south.tcl]

    # register port and test pins at the middle of the north edge
    set north_pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(clk_reg|rst_reg_n|reg_.*|scan_.*|test_mode)$} $name]} {
            lappend north_pins $name
        }
    }
    set north_pins [lsort -dictionary $north_pins]
    set x [snap [expr {$core_middle_x - ([llength $north_pins] - 1) * $north_pin_step / 2}] $site_width]
    foreach name $north_pins {
        place_pin -pin_name $name -layer $north_pin_layer -location [list $x [microns [[$block getDieArea] yMax]]] -force_to_die_boundary
        set x [expr {$x + $north_pin_step}]
    }
}

# no rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

report_design_area
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
