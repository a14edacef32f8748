proc fail {message} {
    puts "top_model: $message"
    exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]
if {!$parasitics_complete} {
    fail "parasitics incomplete"
}

# The top's model takes the capturing register's clock latency off every check of an input, but a
# set_max_delay or set_min_delay -ignore_clock_latency bound never counts that latency. Where every late or
# early path of an input to one clock ends in such a bound, the model's checks of that input against that
# clock on that side come from the model written below with ideal clocks. It is written from both levels
# flat, because the partition's own abstract takes its latency off in the same way and is timed in mission
# mode only.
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
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] != 1} {
            fail "[get_name $clock] has [llength $sources] sources, one expected"
        }
        set clock_pin [get_full_name [lindex $sources 0]]
        foreach side {max min} {
            set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
            set bounded [llength $ends]
            foreach end $ends {
                if {![$end is_path_delay] || [$end target_clk_delay] != 0.0} {
                    set bounded 0
                    break
                }
            }
            if {$bounded} {
                puts $file "$name\t$clock_pin\t$side\t[llength $ends]"
                lappend bounded_ports "$name to [get_name $clock] $side ([llength $ends] ends)"
            }
        }
    }
}
close $file

# The model is written from both levels flat, with the netlists and sign-off parasitics that flat timing
# reads. Written from the top with the partition's abstract, it carried the abstract's own error on every path
# into a partition, 23 ps optimistic on scan_en in shift at the slow corner.
write_timing_model -library_name ${top_cell}_$::env(FLAT_MODE)_$::env(FLAT_CORNER) $::env(FLAT_MODEL)

unset_propagated_clock [all_clocks]
write_timing_model -library_name ${top_cell}_$::env(FLAT_MODE)_$::env(FLAT_CORNER)_ideal $::env(IDEAL_MODEL)
puts "top_model: $::env(FLAT_MODE) $::env(FLAT_CORNER), bounded without clock latency:\
    [expr {[llength $bounded_ports] ? [join $bounded_ports {, }] : "none"}]"
