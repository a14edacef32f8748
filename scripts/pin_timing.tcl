proc fail {message} {
    puts "pin_timing: $message"
    exit 1
}

proc input_path {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    foreach path $::env($variable) {
        if {![file readable $path]} {
            fail "missing $variable file $path"
        }
    }
    return $::env($variable)
}

# the design: both levels flat, or the top's routed netlist with the partition as a view
# Both sessions count the top's port budgets from the register that the top's own timing picks
# (FLAT_REFERENCE, written by scripts/port_reference.tcl), as the top's sign-off does.
set design $::env(PIN_DESIGN)
if {$design eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
    if {!$parasitics_complete} {
        fail "parasitics incomplete"
    }
} elseif {$design eq "views"} {
    foreach lib [concat [input_path FLAT_LIBS] [input_path PIN_VIEW]] {
        read_liberty $lib
    }
    read_verilog [input_path TOP_NETLIST]
    link_design rbf_top
    set partitions [lmap inst [get_cells -filter "ref_name == rbf_lanes" *] { get_full_name $inst }]
    if {[llength $partitions] != 4} {
        fail "[llength $partitions] instances of the view rbf_lanes, 4 expected"
    }

    # read as flat timing reads its levels: the constraints between two reads of the parasitics
    source [file join [file dirname [info script]] reference_sdc.tcl]
    set reference [reference_read [input_path FLAT_REFERENCE] $::env(FLAT_MODE) $::env(FLAT_CORNER)]
    set sdc [reference_copy [input_path FLAT_SDC] $reference [file rootname $::env(PIN_FIGURES)].sdc]
    set spef [input_path TOP_SPEF]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    reference_check $reference $partitions $sdc.written

    # every driver of a load on the top's wires, the view's outputs included, must carry parasitics
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "annotation report not understood:\n$annotation"
    }
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            fail "no pin or port $name, named by the annotation report"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] drivers of loads unannotated, such as [lrange $missing 0 4]"
    }
} else {
    fail "PIN_DESIGN is $design, flat or views expected"
}

# worst path of one check through a pin, over every path group
proc worst {pin side} {
    set worst {}
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# why a pin carries no path of a check
proc untimed_reason {pin side} {
    with_output_to_variable constant { report_constant $pin }
    if {[regexp {\s([01])(\s+case=\S+)?\s*$} $constant -> value]} {
        return "constant $value"
    }
    if {[llength [find_timing_paths -unconstrained -through $pin -path_delay $side -group_path_count 1]]} {
        return "unconstrained"
    }
    return "no path"
}

# every pin of each placement but the clock
set figures $::env(PIN_FIGURES)
set file [open $figures.new w]
puts $file [join {pin direction check slack_ns startpoint endpoint} \t]
set count 0
set timed 0
set untimed {}
foreach name [lsort $partitions] {
    set pins [lsort [lmap pin [get_pins $name/*] { get_full_name $pin }]]
    foreach pin_name $pins {
        if {[regexp {/clk_core$} $pin_name]} {
            continue
        }
        set pin [get_pins $pin_name]
        set direction [get_property $pin direction]
        incr count
        foreach {check side} {setup max hold min} {
            set worst [worst $pin $side]
            if {[llength $worst]} {
                lassign $worst slack start end
                puts $file [format "%s\t%s\t%s\t%.4f\t%s\t%s" $pin_name $direction $check $slack $start $end]
                incr timed
            } else {
                set reason [untimed_reason $pin $side]
                puts $file [format "%s\t%s\t%s\tnone\t%s\t-" $pin_name $direction $check $reason]
                lappend untimed "[file tail $pin_name] $check ($reason)"
            }
        }
    }
}
puts $file "end\t$count pins"
close $file
file rename -force $figures.new $figures

# the register that the port budgets count from, and the mean clock arrival of this design's registers
set kinds [lsort -unique $untimed]
puts "pin_timing: $design $::env(FLAT_MODE) $::env(FLAT_CORNER), $count pins of [llength $partitions] placements,\
    $timed checks timed, [llength $untimed] untimed[expr {[llength $kinds] ? ": [join $kinds {, }]" : ""}]"
puts [format "pin_timing: %s %s %s, port budgets from %s, mean clk_core arrival of this design's registers %.4f ns" \
    $design $::env(FLAT_MODE) $::env(FLAT_CORNER) [get_full_name [get_pins [lindex $::core_reference end]]] \
    [mean_clock_arrival clk_core]]
