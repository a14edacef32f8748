proc fail {message} {
    puts "ideal_model: $message"
    exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]
if {!$parasitics_complete} {
    fail "parasitics incomplete"
}

# The top's model takes the capturing register's clock latency off every check of an input, but a
# set_max_delay or set_min_delay -ignore_clock_latency bound never counts that latency. An input whose
# late or early paths all end in such a bound gets the checks of that side from the model written below
# with ideal clocks. It is written from both levels flat, because the partition's own abstract takes
# its latency off in the same way and is timed in mission mode only.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set file [open $::env(IDEAL_BOUNDED) w]
set bounded_ports {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach side {max min} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        set bounded [llength $ends]
        foreach end $ends {
            if {![$end is_path_delay] || [$end target_clk_delay] != 0.0} {
                set bounded 0
                break
            }
        }
        if {$bounded} {
            puts $file "$name\t$side\t[llength $ends]"
            lappend bounded_ports "$name $side ([llength $ends] ends)"
        }
    }
}
close $file

unset_propagated_clock [all_clocks]
write_timing_model -library_name ${top_cell}_$::env(FLAT_MODE)_$::env(FLAT_CORNER)_ideal $::env(IDEAL_MODEL)
puts "ideal_model: $::env(FLAT_MODE) $::env(FLAT_CORNER), bounded without clock latency:\
    [expr {[llength $bounded_ports] ? [join $bounded_ports {, }] : "none"}]"
