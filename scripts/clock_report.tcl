source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

# limits of the specification, and the plan's shares of the skew limit
set clock_name clk_core
set skew_limit 0.7
set insertion_limit 5.1
set hold_share_limit 0.10
set partition_share 0.3
set level_share 0.3
set macro_clock_count 18
set hold_cell_name {^hold[0-9]+$}
set delay_cell_pattern sg13g2_dlygate*

set lines {}
proc say {text} {
    global lines
    puts $text
    lappend lines $text
}

# late and early arrival of the rising clock edge
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc level_of {name} {
    if {[regexp {^(u_lanes[0-9]+)/} $name -> partition]} {
        return $partition
    }
    return top
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# sinks: flop clock pins and macro clock pins
set late {}
set sinks_by_level {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set name [get_full_name $pin]
    set time [lindex [arrival $pin] 1]
    dict set late $name $time
    dict lappend sinks_by_level [level_of $name] $time
}
set flop_count [dict size $late]

set macro_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach port {A_CLK B_CLK} {
        set pin [get_pins -quiet [get_full_name $macro]/$port]
        if {[llength $pin]} {
            lappend macro_pins $pin
        }
    }
}
if {[llength $macro_pins] != $macro_clock_count} {
    error "clock_report: [llength $macro_pins] macro clock pins, $macro_clock_count expected"
}

say "Flat clock report of $clock_name, $corner corner"
say ""
say [format "%-44s %9s %9s" "Macro clock pin" "early ns" "late ns"]
foreach pin $macro_pins {
    lassign [arrival $pin] early time
    set name [get_full_name $pin]
    dict set late $name $time
    dict lappend sinks_by_level [level_of $name] $time
    say [format "%-44s %9.3f %9.3f" $name $early $time]
}

# a partition's clock pin is timed at the first cell that its clock port feeds
say ""
say [format "%-44s %9s %9s" "Partition clock pin" "early ns" "late ns"]
foreach partition $partitions {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets $partition/clk_core] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            lappend arrivals [arrival $pin]
        }
    }
    if {![llength $arrivals]} {
        error "clock_report: nothing is clocked from $partition/clk_core"
    }
    set early [tcl::mathfunc::min {*}[lmap pair $arrivals { lindex $pair 0 }]]
    set time [tcl::mathfunc::min {*}[lmap pair $arrivals { lindex $pair 1 }]]
    say [format "%-44s %9.3f %9.3f" $partition/clk_core $early $time]
}

# Skew is taken over every sink. Its share between levels is the spread of the top's own sinks
# together with each partition's mean arrival, and its share inside a partition is that partition's
# own spread.
set all_times [dict values $late]
set skew [spread $all_times]
set insertion [tcl::mathfunc::max {*}$all_times]
set level_times [dict get $sinks_by_level top]

say ""
say [format "%-20s %7s %9s %9s %9s %9s" "Sinks" "count" "first ns" "last ns" "mean ns" "spread ns"]
foreach level [concat top $partitions] {
    set times [dict get $sinks_by_level $level]
    say [format "%-20s %7d %9.3f %9.3f %9.3f %9.3f" $level [llength $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [mean $times] [spread $times]]
    if {$level ne "top"} {
        lappend level_times [mean $times]
    }
}
set partition_spread [tcl::mathfunc::max {*}[lmap partition $partitions { spread [dict get $sinks_by_level $partition] }]]
set level_spread [spread $level_times]

# clock gates: the arrival at each gate's clock pin and at the sinks that it clocks through buffers and
# inverters, down to the next gate
set gate_master sg13g2_slgcp_1
proc gate_kind {name} {
    foreach {pattern kind} {
        {u_step\.u_state\[} "slot state" {u_step\.u_next\[} "next values" {u_window\.u_slot\[} "window"
        {u_lane[0-9]+\.u_gate\.} "lane" {u_gate_shared\.} "shared" {spare_clock_} "spare"
    } {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return "other"
}

proc clocked_by {gate} {
    global late
    set flops {}
    set nets [list [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[dict exists $late $name]} {
                lappend flops [dict get $late $name]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $out]
                }
            }
        }
    }
    return $flops
}

set gate_lines {}
set gate_rows {}
foreach gate [get_cells -hierarchical -filter "ref_name == $gate_master" *] {
    set name [get_full_name $gate]
    set clock_time [lindex [arrival [get_pins $name/CLK]] 1]
    set flops [clocked_by $gate]
    set kind [gate_kind $name]
    set level [level_of $name]
    if {[llength $flops]} {
        set first [tcl::mathfunc::min {*}$flops]
        set last [tcl::mathfunc::max {*}$flops]
        lappend gate_lines [format "%-64s %-11s %6d %9.3f %9.3f %9.3f" $name $kind [llength $flops] $clock_time $first $last]
    } else {
        lappend gate_lines [format "%-64s %-11s %6d %9.3f %9s %9s" $name $kind 0 $clock_time - -]
    }
    dict lappend gate_rows "$level|$kind" [list $clock_time [llength $flops] $flops]
}
if {![llength $gate_lines]} {
    error "clock_report: no clock gate found"
}

say ""
say [format "%-12s %-11s %5s %6s %17s %17s" "Clock gates" "group" "gates" "sinks" "gate clock ns" "its sinks ns"]
foreach key [lsort [dict keys $gate_rows]] {
    lassign [split $key |] level kind
    set clock_times {}
    set flop_times {}
    set count 0
    foreach row [dict get $gate_rows $key] {
        lassign $row clock_time sink_count sinks
        lappend clock_times $clock_time
        incr count $sink_count
        lappend flop_times {*}$sinks
    }
    set flop_range [expr {[llength $flop_times] ? [format "%.3f-%.3f" [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times]] : "-"}]
    say [format "%-12s %-11s %5d %6d %17s %17s" $level $kind [llength $clock_times] $count \
        [format "%.3f-%.3f" [tcl::mathfunc::min {*}$clock_times] [tcl::mathfunc::max {*}$clock_times]] $flop_range]
}

# gating checks: the enable at each gate's latch against the gate's own clock edge
set gating_setup {}
set gating_hold {}
foreach gate [get_cells -hierarchical -filter "ref_name == $gate_master" *] {
    set pin [get_pins [get_full_name $gate]/GATE]
    lappend gating_setup [list [get_property $pin slack_max] [get_full_name $pin]]
    lappend gating_hold [list [get_property $pin slack_min] [get_full_name $pin]]
}
foreach {label pairs} [list setup $gating_setup hold $gating_hold] {
    set worst [lindex [lsort -real -index 0 $pairs] 0]
    if {![string is double -strict [lindex $worst 0]] || abs([lindex $worst 0]) > 1e6} {
        error "clock_report: no $label slack at the gates' enables"
    }
    say [format "gating check %-5s worst %7.3f ns at %s" $label {*}$worst]
}

# hold buffers: the repair's cells by name, and any other delay cell
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set area_of {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {$master eq $partition_cell || [string match RM_IHPSG13_* $master]} {
        continue
    }
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
        continue
    }
    if {![dict exists $area_of $master]} {
        dict set area_of $master [get_property [lindex [get_lib_cells */$master] 0] area]
    }
    set area [dict get $area_of $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_cell_name [lindex [split [get_full_name $cell] /] end]] || [string match $delay_cell_pattern $master]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set hold_share [expr {$hold_area / $cell_area}]

set failed 0
proc judge {label value limit unit {binding 1}} {
    global failed
    if {$value <= $limit} {
        set verdict PASS
    } elseif {$binding} {
        set verdict FAIL
        set failed 1
    } else {
        set verdict OVER
    }
    say [format "%-44s %9.3f %-2s (limit %g) %s" $label $value $unit $limit $verdict]
}

say ""
say "Sinks: $flop_count flops and [llength $macro_pins] macro clock pins, late arrivals"
judge "skew over both levels" $skew $skew_limit ns
judge "  share inside a partition (worst)" $partition_spread $partition_share ns 0
judge "  share between levels" $level_spread $level_share ns 0
judge "insertion delay" $insertion $insertion_limit ns
say [format "hold buffers: %d cells, %.0f of %.0f um2 of standard cells" $hold_count $hold_area $cell_area]
judge "hold buffer share of cell area" [expr {100.0 * $hold_share}] [expr {100.0 * $hold_share_limit}] %
if {!$parasitics_complete} {
    say "parasitics incomplete FAIL"
    set failed 1
}
say "clock_report: $corner [expr {$failed ? "FAIL" : "PASS"}]"

set file [open $report_dir/clock_$corner.rpt w]
puts $file [join $lines \n]
close $file
set file [open $report_dir/clock_gates_$corner.rpt w]
puts $file [format "%-64s %-11s %6s %9s %9s %9s" "Clock gate" "group" "sinks" "clock ns" "first ns" "last ns"]
puts $file [join $gate_lines \n]
close $file
exit $failed
