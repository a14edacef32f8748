source [file join [file dirname [info script]] flat_design.tcl]

# setup slack of every endpoint that a timing change had to close, against the margin that the plan sets
set pins [get_pins -quiet $::env(MARGIN_PINS)]
if {![llength $pins]} {
    error "endpoint_margin: no pin matches $::env(MARGIN_PINS)"
}
set margin $::env(MARGIN_NS)
set label "endpoint_margin: $::env(FLAT_MODE) $::env(FLAT_CORNER)"
set short 0
set worst {}
foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        error "endpoint_margin: no setup slack at [get_full_name $pin] ($slack)"
    }
    if {$slack < $margin} {
        puts [format "%s %s setup slack %.4f ns, under %.3f ns" $label [get_full_name $pin] $slack $margin]
        incr short
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
    }
}
puts [format "%s %d endpoints, worst %s %.4f ns, %d under the margin of %.3f ns %s" $label [llength $pins] \
    [lindex $worst 1] [lindex $worst 0] $short $margin [expr {$short || !$parasitics_complete ? "FAIL" : "PASS"}]]
exit [expr {$short > 0 || !$parasitics_complete}]
