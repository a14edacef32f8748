proc fail {message} {
    puts "view_arcs: $message"
    exit 1
}

# the design: the routed partition with its sign-off parasitics, or a timing view in a shell with the same ports
set design $::env(ARCS_DESIGN)
foreach lib $::env(ARCS_LIBS) {
    read_liberty $lib
}
if {$design eq "own"} {
    read_db $::env(ARCS_DB)
    read_spef $::env(ARCS_SPEF)
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "annotation report not understood"
    }
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] drivers of loads without parasitics, such as [lrange $missing 0 4]"
    }
} elseif {$design eq "view"} {
    read_liberty $::env(ARCS_VIEW)
    set ports {}
    set file [open $::env(ARCS_NETLIST)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $direction $range $name
        } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} {
        fail "no ports in $::env(ARCS_NETLIST)"
    }
    set shell [file rootname $::env(ARCS_FIGURES)].v
    set file [open $shell w]
    puts $file "module view_shell ([join [lmap {direction range name} $ports { set name }] {, }]);"
    foreach {direction range name} $ports {
        puts $file "  $direction $range$name;"
    }
    puts $file "  rbf_lanes u_view ([join [lmap {direction range name} $ports { format ".%s(%s)" $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $shell
    link_design view_shell
} else {
    fail "ARCS_DESIGN is $design, own or view expected"
}
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    fail "[llength $clocks] clocks, one expected"
}
set clock [lindex $clocks 0]
set clock_ports [lmap source [get_property $clock sources] { get_full_name $source }]

# The port's figure does not depend on its input or output delay, so that the partition and the view can be
# compared whatever reference the delays take:
#   input, late:  how long before the capturing edge the data must be at the port (setup, recovery, bounds)
#   input, early: how long after the edge it must stay (hold, removal)
#   output:       the arrival at the port after the launching edge at time zero, late and early
proc arrival_at {end name} {
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            return [get_property $point arrival]
        }
    }
    return ""
}
set figures $::env(ARCS_FIGURES)
set file [open $figures.new w]
set counts [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        }
        if {![llength $ends]} {
            puts $file [format "%s\t%s\t%s\tnone\t0\t-" $direction $name $side]
            dict incr counts "$direction $side none"
            continue
        }
        set worst {}
        foreach end $ends {
            set at_port [arrival_at $end $name]
            if {$at_port eq ""} {
                fail "a $side path of $name does not pass the port"
            }
            set slack [get_property $end slack]
            if {$direction eq "input"} {
                set edge [sta::time_sta_ui [$end target_clk_time]]
                if {$side eq "max"} {
                    set value [expr {$edge - ($slack + $at_port)}]
                } else {
                    set value [expr {$at_port - $slack - $edge}]
                }
            } else {
                set value $at_port
            }
            set better [expr {$direction eq "output" && $side eq "min" ? $value < [lindex $worst 0] : $value > [lindex $worst 0]}]
            if {![llength $worst] || $better} {
                set worst [list $value [get_full_name [get_property $end endpoint]]]
            }
        }
        lassign $worst value endpoint
        puts $file [format "%s\t%s\t%s\t%.4f\t%d\t%s" $direction $name $side $value [llength $ends] $endpoint]
        dict incr counts "$direction $side timed"
    }
    # the capacitance that the port presents: the pins and wire of its net inside the partition, or the view's pin
    if {$direction eq "input"} {
        set net [get_nets -quiet -of_objects $port]
        if {![llength $net]} {
            fail "no net on $name"
        }
        with_output_to_variable text { report_net -digits 5 $net }
        if {![regexp {Total capacitance:\s*(\d+\.?\d*(?:[eE][-+]?\d+)?)(?:\s*-\s*(\d+\.?\d*(?:[eE][-+]?\d+)?))?} $text -> low high]} {
            fail "net report of $name not understood:\n$text"
        }
        if {$high eq ""} {
            set high $low
        }
        puts $file [format "%s\t%s\tcap\t%.5f\t%.5f\t-" $direction $name $low $high]
    }
}
close $file
file rename -force $figures.new $figures
puts "view_arcs: $design $::env(ARCS_MODE) $::env(ARCS_CORNER), [join [lmap {key count} $counts { format "%s %s" $count $key }] {, }]"
