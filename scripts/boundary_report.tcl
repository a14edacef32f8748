source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
if {!$parasitics_complete} {
    error "boundary_report: parasitics incomplete"
}

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

# every partition port but its clock and reset, in each of the four placements
set failed 0
set lines {}
foreach name [lsort $partitions] {
    foreach direction {input output} {
        set pins [get_pins -filter "direction == $direction" $name/*]
        set pins [lmap pin $pins {
            if {[regexp {/(clk_core|rst_core_n)$} [get_full_name $pin]]} continue
            set pin
        }]
        foreach side {max min} {
            set slack [worst $side -through $pins]
            if {![string is double -strict $slack]} {
                error "boundary_report: no $side path through the ${direction}s of $name"
            }
            if {$slack < 0} {
                set failed 1
            }
            lappend lines [format "boundary_report: %s %s %-9s %-6s %-5s slack %7.3f ns" $mode $corner $name \
                $direction [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        }
    }
}

# the top's sample ports against their budgets at the mean clock arrival
foreach {label ports} [list inputs [get_ports {in_data[*] in_valid[*] in_frame}] outputs [get_ports {out_data[*] out_valid[*]}]] {
    foreach side {max min} {
        set slack [worst $side [expr {$label eq "inputs" ? "-from" : "-to"}] $ports]
        if {![string is double -strict $slack]} {
            error "boundary_report: no $side path on the sample $label"
        }
        if {$slack < 0} {
            set failed 1
        }
        lappend lines [format "boundary_report: %s %s %-9s %-6s %-5s slack %7.3f ns" $mode $corner rbf_top \
            [string range $label 0 end-1] [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
}

# the clock arrival that the sample port budgets count from: the mean over the top's own registers, and
# for comparison the mean over the south band's I/O registers
set found [::clock_arrival::sinks clk_core]
if {[dict size $found] != 1} {
    error "boundary_report: clock arrivals for [dict size $found] corners, one expected"
}
set arrivals [lindex [dict values $found] 0]
set top_times {}
set io_times {}
dict for {pin time} $arrivals {
    set name [get_full_name $pin]
    if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} continue
    lappend top_times $time
    if {[string match u_south.* $name]} {
        lappend io_times $time
    }
}
if {![llength $top_times] || ![llength $io_times]} {
    error "boundary_report: no clock arrival at the top's registers"
}
foreach {label times} [list "top registers" $top_times "south I/O registers" $io_times] {
    lappend lines [format "boundary_report: %s %s clock arrival, mean over the %s (%d): %.3f ns" $mode $corner \
        $label [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

set file [open $report_dir/boundary_${mode}_${corner}.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "boundary_report: $mode $corner [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
