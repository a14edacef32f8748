source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
if {!$parasitics_complete} {
    error "partition_budget: parasitics incomplete"
}

# partition constraints of this mode
# Each command of the file runs in a safe interpreter that only records what it sets. A command that is
# not stood in for stops the check, so a budget is never guessed.
set sdc_path [input_file PARTITION_SDC]
set reader [interp create -safe]
$reader eval {
    set found {clocks {} case {} input {} output {} bounded {}}

    proc parse {words valued flags} {
        set options {}
        set positional {}
        for {set index 0} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {![string match -* $word] || [string is double -strict $word]} {
                lappend positional $word
            } elseif {$word in $valued} {
                dict set options $word [lindex $words [incr index]]
            } elseif {$word in $flags} {
                dict set options $word 1
            } else {
                error "option $word is not understood"
            }
        }
        list $options $positional
    }
    proc patterns {object kind} {
        if {[lindex $object 0] ne $kind} {
            error "$kind expected, got $object"
        }
        lindex $object 1
    }

    proc get_ports {patterns} { list ports $patterns }
    proc get_pins {patterns} { list pins $patterns }
    proc get_clocks {names} { list clocks $names }
    proc all_inputs {} { list ports * }
    proc all_outputs {} { list ports * }
    proc source {path} {}
    proc at_mean_arrival {clock} { list -clock $clock }
    proc set_driving_cell {args} {}
    proc set_load {args} {}
    proc set_timing_derate {args} {}

    proc create_clock {args} {
        lassign [parse $args {-name -period} {}] options positional
        set name [dict get $options -name]
        dict set ::found clocks $name period [dict get $options -period]
        foreach pattern [patterns [lindex $positional 0] ports] {
            dict set ::found clocks $name ports $pattern 1
        }
    }
    proc set_clock_uncertainty {args} {
        lassign [parse $args {} {-setup -hold}] options positional
        lassign $positional value clocks
        foreach name [patterns $clocks clocks] {
            foreach check {-setup -hold} {
                if {[dict exists $options $check] || [dict size $options] == 0} {
                    dict set ::found clocks $name [string range $check 1 end] $value
                }
            }
        }
    }
    # a case on cell pins (the spare gates' enables) sets no port budget
    proc set_case_analysis {value objects} {
        if {[lindex $objects 0] eq "pins"} {
            return
        }
        foreach pattern [patterns $objects ports] {
            dict set ::found case $pattern $value
        }
    }
    proc port_delay {direction words} {
        lassign [parse $words {-clock -reference_pin} {-max -min -add_delay}] options positional
        lassign $positional value ports
        foreach side {max min} {
            if {[dict exists $options -$side] || (![dict exists $options -max] && ![dict exists $options -min])} {
                foreach pattern [patterns $ports ports] {
                    dict set ::found $direction $pattern $side $value
                    dict set ::found $direction $pattern clock [dict get $options -clock]
                }
            }
        }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    proc exception {command words} {
        lassign [parse $words {-from -to -through} {-setup -hold -ignore_clock_latency}] options positional
        if {[dict exists $options -from] && [lindex [dict get $options -from] 0] eq "ports"} {
            set flags [lmap {option value} $options { if {$option eq "-from"} continue; set option }]
            foreach pattern [patterns [dict get $options -from] ports] {
                set known [expr {[dict exists $::found bounded $pattern] ? [dict get $::found bounded $pattern] : {}}]
                dict set ::found bounded $pattern [linsert $known end [join [list $command {*}$flags {*}$positional]]]
            }
        }
    }
    proc set_max_delay {args} { exception set_max_delay $args }
    proc set_false_path {args} { exception set_false_path $args }
}
set file [open $sdc_path]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} {
    error "partition_budget: $sdc_path not read: $message"
}
set constraints [$reader eval {set found}]
interp delete $reader

set clocks [dict get $constraints clocks]
if {[dict size $clocks] != 1} {
    error "partition_budget: [dict size $clocks] clocks in $sdc_path, one expected"
}
set clock [lindex [dict keys $clocks] 0]
foreach key {period setup hold} {
    if {![dict exists $clocks $clock $key]} {
        error "partition_budget: no $key of $clock in $sdc_path"
    }
    set $key [dict get $clocks $clock $key]
}
set flat_period [get_property [get_clocks $clock] period]
if {abs($flat_period - $period) > 1e-4} {
    error "partition_budget: $clock has a period of $flat_period ns flat and $period ns in $sdc_path"
}

proc lookup {table name} {
    dict for {pattern value} $table {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            return [list $pattern $value]
        }
    }
    return {}
}
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

# reference of each instance
# The budgets count from a -reference_pin, the register nearest the mean arrival. The timer reads its late
# arrival for a -max input delay and a -min output delay, and its early one for the others, so the same is
# done here with the register that the partition's own constraints would pick in this placement.
set found [::clock_arrival::sinks $clock]
if {[dict size $found] != 1} {
    error "partition_budget: clock arrivals for [dict size $found] corners, one expected"
}
foreach name $partitions {
    set registers($name) {}
}
dict for {pin time} [lindex [dict values $found] 0] {
    set label [get_full_name $pin]
    set owner [lindex [split $label /] 0]
    if {[info exists registers($owner)]} {
        lappend registers($owner) [list $time $label $pin]
    }
}
set lines {}
foreach name [lsort $partitions] {
    if {![llength $registers($name)]} {
        error "partition_budget: no clock arrival at the registers of $name"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers($name) { lindex $entry 0 }]] / [llength $registers($name)]}]
    set ranked [lmap entry $registers($name) { lreplace $entry 0 0 [expr {abs([lindex $entry 0] - $mean)}] }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap label pin
    set late($name) [get_property $pin arrival_max_rise]
    set early($name) [get_property $pin arrival_min_rise]
    if {![timed $late($name)] || ![timed $early($name)]} {
        error "partition_budget: no clock arrival at $label"
    }
    lappend lines [format "partition_budget: %s %s %s reference %s early %.3f late %.3f ns, mean over %d registers %.3f ns" \
        $mode $corner $name $label $early($name) $late($name) [llength $registers($name)] $mean]
}

# Arrival at a pin that several clocks reach (scan_en) on the paths that one clock launches, read at the
# first cell pin inside the partition, rising and falling. The top's port delays against the other clocks
# do not count here.
proc launched_arrival {pin clock side} {
    set inside "[get_full_name [get_property $pin instance]]/"
    set worst ""
    foreach through {-rise_through -fall_through} {
        foreach path [find_timing_paths -from [get_clocks $clock] $through $pin -path_delay $side] {
            foreach point [get_property $path points] {
                if {[string first $inside [get_full_name [get_property $point pin]]] == 0} {
                    set arrival [get_property $point arrival]
                    if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
                        set worst $arrival
                    }
                    break
                }
            }
        }
    }
    return [expr {$worst eq "" ? "INF" : $worst}]
}

# top part of every partition pin
set rows {}
set notes {}
foreach name [lsort $partitions] {
    foreach pin [get_pins $name/*] {
        set port [string range [get_full_name $pin] [string length $name/] end]
        set direction [get_property $pin direction]
        if {[llength [lookup [dict get $clocks $clock ports] $port]]} {
            continue
        }

        set case [lookup [dict get $constraints case] $port]
        if {[llength $case]} {
            with_output_to_variable text { report_constant $pin }
            set values [regexp -all -inline -line {\S+\s*$} $text]
            set values [lmap value $values { string trim $value }]
            if {![llength $values] || [lsort -unique $values] ne [lindex $case 1]} {
                lappend rows [list $name $port $direction case - [lindex $case 1] - "flat value [join $values /]"]
            } else {
                dict set notes "$port held at [lindex $case 1] as in the partition" 1
            }
            continue
        }

        set bound [lookup [dict get $constraints bounded] $port]
        if {[llength $bound]} {
            set arrival [get_property $pin arrival_max]
            set part [expr {[timed $arrival] ? [format %.3f [expr {$arrival - $late($name)}]] : "-"}]
            lappend rows [list $name $port $direction async $part - - [join [lindex $bound 1] ", "]]
            continue
        }

        set budget [lookup [dict get $constraints $direction] $port]
        if {![llength $budget] || ![dict exists [lindex $budget 1] max] || ![dict exists [lindex $budget 1] min]} {
            lappend rows [list $name $port $direction - - - - "no budget"]
            continue
        }
        set budget [lindex $budget 1]
        set domains [lmap domain [get_property $pin clock_domains] { get_name $domain }]
        set shared [expr {$direction eq "input" && [dict get $budget clock] in $domains}]
        if {$domains ne [list [dict get $budget clock]] && !$shared} {
            lappend rows [list $name $port $direction - - - - "launched by [join $domains /]"]
            continue
        }
        if {$direction eq "input"} {
            if {[llength $domains] > 1} {
                set latest [launched_arrival $pin [dict get $budget clock] max]
                set earliest [launched_arrival $pin [dict get $budget clock] min]
                set others [lsearch -all -inline -not $domains [dict get $budget clock]]
                dict set notes "$port of each partition also reached from [join $others /], judged on its [dict get $budget clock] arrival" 1
            } else {
                set latest [get_property $pin arrival_max]
                set earliest [get_property $pin arrival_min]
            }
            set checks [list setup $latest [expr {$latest - $late($name)}] hold $earliest [expr {$earliest - $early($name)}]]
        } else {
            # an output is judged as the output delay that the top imposes, -max and -min alike
            set required_setup [get_property $pin required_max]
            set required_hold [get_property $pin required_min]
            set checks [list setup $required_setup [expr {$early($name) + $period - $setup - $required_setup}] \
                hold $required_hold [expr {$late($name) + $hold - $required_hold}]]
        }
        foreach {check time part} $checks {
            set side [expr {$check eq "setup" ? "max" : "min"}]
            set limit [dict get $budget $side]
            if {![timed $time]} {
                lappend rows [list $name $port $direction $check - $limit - "no path"]
                continue
            }
            set margin [expr {$check eq "setup" ? $limit - $part : $part - $limit}]
            lappend rows [list $name $port $direction $check [format %.3f $part] $limit [format %.3f $margin] \
                [expr {$margin < 0 ? "over budget" : ""}]]
        }
    }
}

# worst first: faults without a figure, then by margin, then what is only shown
proc rank {row} {
    lassign $row name port direction check part limit margin
    if {[string is double -strict $margin]} {
        return $margin
    }
    expr {$check eq "async" ? 1e9 : -1e9}
}
set rows [lsort -command {apply {{a b} { expr {[rank $a] < [rank $b] ? -1 : [rank $a] > [rank $b]} }}} $rows]

set file [open $report_dir/partition_budget_${mode}_${corner}.tsv w]
puts $file [join {instance pin direction check top_part_ns budget_ns margin_ns note} \t]
foreach row $rows {
    puts $file [join $row \t]
}
close $file

# worst bit of each bus
set judged 0
set over 0
set faults 0
set buses {}
foreach row $rows {
    lassign $row name port direction check part limit margin
    if {$check ne "async"} {
        if {![string is double -strict $margin]} {
            incr faults
        } else {
            incr judged
            incr over [expr {$margin < 0}]
        }
    }
    set key [list $name [regsub {\[\d+\]$} $port {[*]}] $direction $check]
    if {![dict exists $buses $key]} {
        dict set buses $key [list $row 0]
    }
    dict set buses $key [list [lindex [dict get $buses $key] 0] [expr {[lindex [dict get $buses $key] 1] + 1}]]
}

set shown 0
set unjudged {}
dict for {key entry} $buses {
    lassign $entry row bits
    lassign $row name port direction check part limit margin note
    if {$check eq "async"} {
        lappend unjudged [format "partition_budget: %s %s %-8s %-16s %-6s top %7s, not judged: %s" \
            $mode $corner $name $port $direction $part $note]
    } elseif {[incr shown] <= 10} {
        lappend lines [format "partition_budget: %s %s %-8s %-16s %-6s %-5s top %7s budget %5s margin %7s %-9s %s" \
            $mode $corner $name $port $direction $check $part $limit $margin \
            [expr {$bits > 1 ? "($bits bits)" : "(1 bit)"}] $note]
    }
}
lappend lines {*}$unjudged
foreach note [dict keys $notes] {
    lappend lines "partition_budget: $mode $corner $note"
}
lassign [lindex $rows 0] name port direction check part limit margin
lappend lines [format "partition_budget: %s %s %d checks on %d instances, %d over budget, %d without a figure, worst %s/%s %s margin %s ns" \
    $mode $corner $judged [llength $partitions] $over $faults $name $port $check $margin]
puts [join $lines \n]
set failed [expr {$over + $faults > 0}]
puts "partition_budget: $mode $corner [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
