proc fail {message} {
    puts "view_timing: $message"
    exit 1
}

# the design: the routed partition with its sign-off parasitics, or a timing view in a shell with the same ports
set design $::env(TIMING_DESIGN)
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
if {$design eq "own"} {
    read_db $::env(TIMING_DB)
    read_spef $::env(TIMING_SPEF)
} elseif {$design eq "view"} {
    read_liberty $::env(TIMING_VIEW)
    set ports {}
    set file [open $::env(TIMING_NETLIST)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $direction $range $name
        } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} {
        fail "no ports in $::env(TIMING_NETLIST)"
    }
    set shell [file rootname $::env(TIMING_FIGURES)].v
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
    fail "TIMING_DESIGN is $design, own or view expected"
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Each input whose every late or early path to a clock ends in a bound without clock latency, with the
# time that the bound must cover from the port: on the late side the delay to the worst end with its
# recovery or setup time, on the early side its removal or hold time less the delay.
set figures $::env(TIMING_FIGURES)
set file [open $figures.new w]
set bounded {}
foreach clock [all_clocks] {
    set clock_ports [lmap source [get_property $clock sources] { get_full_name $source }]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        foreach side {max min} {
            set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set worst {}
            foreach end $ends {
                if {![$end is_path_delay] || [$end target_clk_delay] != 0.0} {
                    set worst {}
                    break
                }
                set at_port {}
                foreach point [get_property $end points] {
                    if {[get_full_name [get_property $point pin]] eq $name} {
                        set at_port [get_property $point arrival]
                    }
                }
                if {$at_port eq ""} {
                    fail "a $side path of $name does not pass the port"
                }
                set edge [sta::time_sta_ui [$end target_clk_time]]
                set slack [get_property $end slack]
                if {$side eq "max"} {
                    set value [expr {$edge - ($slack + $at_port)}]
                } else {
                    set value [expr {$at_port - $slack - $edge}]
                }
                if {![llength $worst] || $value > [lindex $worst 0]} {
                    set worst [list $value [get_full_name [get_property $end endpoint]]]
                }
            }
            if {[llength $worst]} {
                lassign $worst value endpoint
                puts $file [format "%s\t%s\t%s\t%.4f\t%d\t%s" $side $name [get_name $clock] $value [llength $ends] $endpoint]
                lappend bounded "$name $side [format %.4f $value]"
            }
        }
    }
}
close $file
file rename -force $figures.new $figures
puts "view_timing: $design $::env(TIMING_MODE) $::env(TIMING_CORNER), bounded without clock latency:\
    [expr {[llength $bounded] ? [join $bounded {, }] : "none"}]"
