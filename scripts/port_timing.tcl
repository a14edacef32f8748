proc fail {message} {
    puts "port_timing: $message"
    exit 1
}

# the design: the flat layout of both levels, or the top's timing model in a shell with the same ports
set design $::env(PORT_DESIGN)
if {$design eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
    if {!$parasitics_complete} {
        fail "parasitics incomplete"
    }
} elseif {$design eq "model"} {
    foreach lib [concat $::env(FLAT_LIBS) $::env(PORT_MODEL)] {
        read_liberty $lib
    }
    set ports {}
    set file [open $::env(TOP_NETLIST)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $direction $range $name
        } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} {
        fail "no ports in $::env(TOP_NETLIST)"
    }
    set shell [file rootname $::env(PORT_FIGURES)].v
    set file [open $shell w]
    puts $file "module model_shell ([join [lmap {direction range name} $ports { set name }] {, }]);"
    foreach {direction range name} $ports {
        puts $file "  $direction $range$name;"
    }
    puts $file "  rbf_top u_model ([join [lmap {direction range name} $ports { format ".%s(%s)" $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $shell
    link_design model_shell
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
} else {
    fail "PORT_DESIGN is $design, flat or model expected"
}

# every port but the clock sources
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set lanes [llength [get_ports -quiet in_valid*]]
if {!$lanes || [llength [get_ports -quiet out_valid*]] != $lanes} {
    fail "$lanes input valids but [llength [get_ports -quiet out_valid*]] output valids"
}

# Worst path of one port against one clock, over every path group, as a figure and its value. Timers
# differ on whether a port's arrival includes its driving cell, so both designs must be timed by the same
# one. A reset has recovery ends and bounded data ends in separate groups.
proc worst_figure {side port clock} {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst {}
    foreach end $ends {
        set points [get_property $end points]
        set at_port {}
        foreach point $points {
            if {[get_full_name [get_property $point pin]] eq $name} {
                set at_port [get_property $point arrival]
            }
        }
        if {$at_port eq ""} {
            fail "the $side path of $name against [get_name $clock] does not pass the port"
        }
        set slack [get_property $end slack]
        set edge [sta::time_sta_ui [$end target_clk_time]]
        set bounded [$end is_path_delay]
        if {[get_property $port direction] eq "input" && $side eq "max"} {
            set figure [expr {$bounded ? "input_max_delay" : "input_setup"}]
            set value [expr {$edge - ($slack + $at_port)}]
        } elseif {[get_property $port direction] eq "input"} {
            set figure [expr {$bounded ? "input_min_delay" : "input_hold"}]
            set value [expr {$at_port - $slack - $edge}]
        } else {
            set figure [expr {$side eq "max" ? "output_max" : "output_min"}]
            set value [get_property [lindex $points end] arrival]
        }
        set later [expr {$side eq "max" || [get_property $port direction] eq "input"}]
        if {![llength $worst] || ($later ? $value > [lindex $worst 1] : $value < [lindex $worst 1])} {
            set worst [list $figure $value]
        }
    }
    return $worst
}

# An input's figures are its setup and hold time at the pin, counted from the capturing edge at the pin
# of the clock (clk_core or clk_reg), so that they do not depend on the port delays. A bounded input
# (set_max_delay -ignore_clock_latency) counts from the bound instead. An output's figures are its
# clock-to-output delays.
set figures $::env(PORT_FIGURES)
set file [open $figures.new w]
set timed 0
set untimed {}
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set found 0
    foreach clock [all_clocks] {
        foreach side {max min} {
            set worst [worst_figure $side $port $clock]
            if {[llength $worst]} {
                lassign $worst figure value
                puts $file [format "%s\t%s\t%s\t%.4f" $figure $name [get_name $clock] $value]
                set found 1
            }
        }
    }
    if {$found} {
        incr timed
        continue
    }
    with_output_to_variable constant { report_constant $port }
    set reason [expr {[regexp {case=(\S+)} $constant -> value] ? "case=$value" : "no path"}]
    puts $file [format "untimed\t%s\t-\t%s" $name $reason]
    lappend untimed "$name ($reason)"
}
foreach name $clock_ports {
    puts $file [format "clock\t%s\t-\tsource" $name]
}
close $file
file rename -force $figures.new $figures
puts "port_timing: $design $::env(FLAT_MODE) $::env(FLAT_CORNER), $lanes lanes, [llength $inputs] inputs and\
    [llength $outputs] outputs, $timed timed, untimed: [expr {[llength $untimed] ? [join $untimed {, }] : "none"}]"
