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
    set shell [file join $::env(PORT_WORK) model_shell.v]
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

# sample ports of every lane and the register port
proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            fail "no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}
set inputs [ports_of {in_data[*] in_valid[*] in_frame reg_req reg_we reg_addr[*] reg_wdata[*]}]
set outputs [ports_of {out_data[*] out_valid[*] reg_ack reg_rdata[*]}]
set lanes [llength [get_ports in_valid*]]
if {[llength [get_ports out_valid*]] != $lanes} {
    fail "$lanes input valids but [llength [get_ports out_valid*]] output valids"
}

# Worst path of one port, with the arrival at the port and at the end of the path. Timers differ on
# whether a port's arrival includes its driving cell, so both designs must be timed by the same one.
proc worst_path {side direction port} {
    set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        fail "no $side path $direction [get_full_name $port]"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set at_port {}
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $port]} {
            set at_port [get_property $point arrival]
        }
    }
    if {$at_port eq ""} {
        fail "the $side path $direction [get_full_name $port] does not pass the port"
    }
    set clock [get_property $end endpoint_clock]
    if {$clock eq ""} {
        fail "the $side path $direction [get_full_name $port] has no capturing clock"
    }
    list [get_property $end slack] $at_port [get_property [lindex $points end] arrival] \
        [get_property $clock period]
}

# Each figure is counted from the clock edge at the pin of the port's own clock (clk_core or clk_reg),
# so that it does not depend on the port delays: an input's setup and hold time at its pin, and an
# output's clock-to-output delay.
set figures $::env(PORT_FIGURES)
set file [open $figures.new w]
proc record {figure port value} {
    global file
    puts $file [format "%s\t%s\t%.4f" $figure [get_full_name $port] $value]
}
foreach port $inputs {
    lassign [worst_path max from $port] slack at_port arrival period
    record input_setup $port [expr {$period - ($slack + $at_port)}]
    lassign [worst_path min from $port] slack at_port
    record input_hold $port [expr {$at_port - $slack}]
}
foreach port $outputs {
    lassign [worst_path max to $port] slack at_port arrival
    record output_max $port $arrival
    lassign [worst_path min to $port] slack at_port arrival
    record output_min $port $arrival
}
close $file
file rename -force $figures.new $figures
puts "port_timing: $design, $lanes lanes, [llength $inputs] inputs and [llength $outputs] outputs"
