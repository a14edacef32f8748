proc fail {message} {
    puts "partition_model: $message"
    exit 1
}

set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# drivers of loads without sign-off parasitics, leaving out spare and unused outputs, which have no wire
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

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# the view: every arc with the partition's own clock tree
write_timing_model -library_name rbf_lanes_${mode}_${corner} $::env(MODEL_VIEW)

# inputs whose every late or early path to a clock ends in a bound that counts no clock latency
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    fail "[llength $clocks] clocks, one expected"
}
set clock [lindex $clocks 0]
set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
set file [open $::env(IDEAL_BOUNDED) w]
set bounded {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq $clock_pin} {
        continue
    }
    foreach side {max min} {
        set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set all_bounded 1
        foreach end $ends {
            if {![$end is_path_delay] || [$end target_clk_delay] != 0.0} {
                set all_bounded 0
                break
            }
        }
        if {$all_bounded} {
            puts $file "$name\t$clock_pin\t$side\t[llength $ends]"
            lappend bounded "$name $side ([llength $ends] ends)"
        }
    }
}
close $file
if {![llength $bounded]} {
    fail "no input bounded without clock latency in $::env(MODEL_SDC)"
}

# A bound that ignores clock latency counts none inside the partition either, so its checks come from a
# model with ideal clocks. With propagated clocks the model would take the tree's latency off them.
unset_propagated_clock [all_clocks]
write_timing_model -library_name rbf_lanes_${mode}_${corner}_ideal $::env(IDEAL_MODEL)
puts "partition_model: $mode $corner, bounded without clock latency: [join $bounded {, }]"
