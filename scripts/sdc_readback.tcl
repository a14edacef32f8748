foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)

# Worst slack over all ends, over the ends whose worst path starts at an input, and over the output
# ports, which are the paths that the port budgets constrain.
set inputs [lmap port [all_inputs] { get_full_name $port }]
set outputs [lmap port [all_outputs] { get_full_name $port }]
foreach {check side} {setup max hold min} {
    set worst [dict create all [worst_slack -$side] inputs {} outputs {}]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        foreach {group names pin} [list inputs $inputs startpoint outputs $outputs endpoint] {
            if {[get_full_name [get_property $end $pin]] in $names} {
                set least [dict get $worst $group]
                dict set worst $group [expr {$least eq "" ? $slack : min($least, $slack)}]
            }
        }
    }
    dict for {group slack} $worst {
        if {![string is double -strict $slack]} {
            error "sdc_readback: no $check slack over $group ($slack)"
        }
        puts [format "sdc_readback: %s %s %.6f" $check $group $slack]
    }
}
