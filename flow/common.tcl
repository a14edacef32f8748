set build_dir $::env(BUILD_DIR)
source [file join [file dirname [info script]] $::env(LEVEL).tcl]
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
# one corner a session, the slow one unless the stage asks for another; the stages after the tree
# read several, which flow/scenes.tcl then pairs with the modes
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach name $corner {
    set corner_libs($name) [concat $::env(LIBS_$name) [string map [list CORNER $name] $::env(BLOCK_LIBS)]]
    foreach lib $corner_libs($name) {
        read_liberty $lib
    }
}

# kit facts
set site_width 0.48
set row_height 3.78
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# a spare group: its logic, its flops and the tie cells for their inputs
set spare_logic {
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_1 2
    sg13g2_mux2_1 1
    sg13g2_buf_4 1
    sg13g2_a21o_1 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set tie_fanout 8
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
