# every mode of the level at every corner of the session, the functional mode at the slow corner first
if {![info exists scene_names]} {
    foreach {mode sdc} $mode_sdc {
        set_mode $mode
    }
    set scene_names {}
    foreach {mode sdc} $mode_sdc {
        foreach name $corner {
            define_scene ${mode}_$name -mode $mode -liberty $corner_libs($name)
            lappend scene_names ${mode}_$name
        }
    }
}
foreach {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
}

# The stages that repair give the SRAMs' hold checks more uncertainty. Their hold times are long, so
# the difference between estimated and extracted wires at their pins would otherwise break them.
if {[info exists repair_stage] && $repair_stage} {
    set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
    foreach {mode sdc} $mode_sdc {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
    }
}
set_mode [lindex $mode_sdc 0]
