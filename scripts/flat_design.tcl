proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "flat_design: $variable is not set"
    }
    foreach path $::env($variable) {
        if {![file readable $path]} {
            error "flat_design: missing $variable file $path"
        }
    }
    return $::env($variable)
}

set partition_cell rbf_lanes
set top_cell rbf_top

foreach lib [input_file FLAT_LIBS] {
    read_liberty $lib
}
read_verilog [input_file PARTITION_NETLIST]
read_verilog [input_file TOP_NETLIST]
link_design $top_cell

set partitions [lmap inst [get_cells -filter "ref_name == $partition_cell" *] { get_full_name $inst }]
if {[llength $partitions] != 4} {
    error "flat_design: [llength $partitions] instances of $partition_cell, 4 expected"
}

# The timer splits a SPEF's names at the session's hierarchy divider, so a file written with another
# divider is read under its own, and the session's is put back after it.
proc read_level_spef {path args} {
    set file [open $path]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        error "flat_design: no DIVIDER in $path"
    }
    if {$divider ne "/" && [info commands ::sta::set_path_divider] ne ""} {
        sta::set_path_divider $divider
        read_spef {*}$args $path
        sta::set_path_divider /
    } else {
        read_spef {*}$args $path
    }
}

# the partition's parasitics under each of its instances
proc read_parasitics {} {
    global partitions
    read_level_spef [input_file TOP_SPEF]
    foreach name $partitions {
        read_level_spef [input_file PARTITION_SPEF] -path $name
    }
}

# The constraints are read between two reads of the parasitics, since loads that the constraints set are
# only timed right once the parasitics are read again. The top's port budgets count from the register that
# the top's own timing picks (FLAT_REFERENCE, written by scripts/port_reference.tcl), as the interface and
# the top's sign-off count them: at_mean_arrival would count the partitions' registers too here.
source [file join [file dirname [info script]] reference_sdc.tcl]
set flat_mode $::env(FLAT_MODE)
set flat_corner $::env(FLAT_CORNER)
set reference [reference_read [input_file FLAT_REFERENCE] $flat_mode $flat_corner]
set reference_dir [file join $::env(FLAT_REPORTS) reference]
file mkdir $reference_dir
set flat_sdc [reference_copy [input_file FLAT_SDC] $reference \
    [file join $reference_dir [file rootname [file tail $::env(FLAT_SDC)]].$flat_mode.$flat_corner.sdc]]
read_parasitics
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
read_parasitics
reference_check $reference $partitions $flat_sdc.[pid].written
file delete $flat_sdc.[pid].written
dict for {clock entry} $reference {
    puts [format "flat_design: %s %s mean %s arrival over every register, the partitions' included, %.4f ns;\
        the budgets count from the top's registers' reference" $flat_mode $flat_corner $clock [mean_clock_arrival $clock]]
}

# every driver of a load must carry extracted parasitics, or the figures below mean nothing; a
# driver with no load (the rings' unused write-port data) has no wire to extract
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_design: annotation report not understood:\n$annotation"
}
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "flat_design: no pin $name, named by the annotation report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
puts "flat_design: $top_cell with [llength $partitions] x $partition_cell, [llength $missing] drivers of loads\
    unannotated ([expr {$unannotated + $partial}] with the unloaded)[expr {[llength $missing] ? ", such as [lrange $missing 0 4]" : ""}]"
set parasitics_complete [expr {[llength $missing] == 0}]
