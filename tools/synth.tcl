lassign $argv top netlist sdc stages
set blackboxes [lrange $argv 4 end]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)

# barred: scan flops (swapped in after the floorplan), latches, delay cells, three-state drivers, the
# inferred clock gate and the cells that the kit keeps for special uses
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# registers stay as written for the register-level checks and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $sdc

# the always-enabled gates have a constant enable and would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
# the revision cells keep both ties of each bit, and their constants are not propagated into the read
# multiplexer, so that a bit can later change in metal alone
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
set_dont_touch [get_nets -hierarchical -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]]

set_thread_count $::env(THREADS)
synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
