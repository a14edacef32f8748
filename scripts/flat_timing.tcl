source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $report_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $report_dir/${mode}_${corner}_hold.rpt

set failed [expr {!$parasitics_complete}]
foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
        error "flat_timing: no $check slack ($wns, $tns)"
    }
    set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
    if {$wns < 0} {
        set failed 1
    }
    puts [format "flat_timing: %s %s %-5s WNS %8.3f ns TNS %10.3f ns %s" $mode $corner $check $wns $tns $verdict]
}

# The block's ports budgeted against clk_core: the worst setup and hold slack of the paths that start at its
# inputs and of those that end at its outputs on that clock (recovery and removal of rst_core_n included).
# These are the paths whose figures follow the reference that the port budgets count from.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
foreach {direction ports from endpoint_property} [list input [all_inputs] -from startpoint_clock \
        output [all_outputs] -to endpoint_clock] {
    foreach {check side} {setup max hold min} {
        set worst {}
        set timed {}
        foreach port $ports {
            if {[get_full_name $port] in $clock_sources} {
                continue
            }
            foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set clock [get_property $end $endpoint_property]
                if {![llength $clock] || [get_name $clock] ne "clk_core"} {
                    continue
                }
                dict set timed [get_full_name $port] 1
                set slack [get_property $end slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name $port]]
                }
            }
        }
        if {![llength $worst]} {
            error "flat_timing: no $check path of clk_core at the ${direction}s in $mode"
        }
        puts [format "flat_timing: %s %s %-5s clk_core %s ports, worst slack %.4f ns at %s (%d ports timed)" \
            $mode $corner $check $direction [lindex $worst 0] [lindex $worst 1] [dict size $timed]]
    }
}

# the scan enable tree, in the modes that time it
set enable [get_ports scan_en]
with_output_to_variable constant { report_constant $enable }
if {![regexp {case=} $constant]} {
    foreach {check side} {setup max hold min} {
        report_checks -from $enable -path_delay $side -group_path_count 4 -fields {slew cap fanout} -digits 3 \
            > $report_dir/${mode}_${corner}_scan_enable_$check.rpt
        # over the whole tree, then through the partitions' pins
        foreach {scope through} [list "anywhere" {} "in a partition" [list -through [get_pins -quiet */scan_en]]] {
            set worst {}
            foreach end [find_timing_paths -from $enable {*}$through -path_delay $side -group_path_count 1 \
                    -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end endpoint]] [get_property $end arrival]]
                }
            }
            if {![llength $worst]} {
                error "flat_timing: no $check path from scan_en $scope in $mode"
            }
            lassign $worst slack endpoint arrival
            puts [format "flat_timing: %s %s %-5s scan_en %s, worst slack %.3f ns, arrival %.3f ns, at %s" \
                $mode $corner $check $scope $slack $arrival $endpoint]
        }
    }
}

if {!$parasitics_complete} {
    puts "flat_timing: $mode $corner FAIL parasitics incomplete"
}
exit $failed
