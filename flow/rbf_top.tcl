set design rbf_top
set sdc_file constraints/rbf_top.func.sdc

# floorplan
set utilization 0.52
set core_margin {3.78 3.78 4.80 4.80}
# core of the outline frozen with the RTL of release 1.2 (derived at 52% from its first synthesis)
set frozen_core {2331.36 2525.04}
set macro_halo 10.0
set partition_channel 22.68
set south_band 37.8
set spine_least 60.0
set table_rows 8
set south_pin_layer Metal2
set north_pin_layer Metal2
set north_pin_step 3.84

# spare groups: the flops of the two beside the register port take clk_reg, the others a clock gate of
# the core logic
set spare_register_offset 80.0
set spare_gates {spare_clock_core clk_core}
set spare_flop_clocks {spare_clock_core spare_clock_core}
# buffers that bring the spare gate's flops to the others' arrival, and the gap left
set spare_balance_cell sg13g2_buf_1
set spare_balance_tolerance 0.05

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# placement
set place_density 0.62

# routing
set signal_layers Metal1-Metal5
set layer_adjustments {Metal1 0.3 Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.15}

# scan: one chain for each clock; each partition chain runs between two scan stages of the top
set scan_chains {
    {scan_in[8] scan_out[8] clk_core}
    {scan_in[9] scan_out[9] clk_reg}
}
set partition_chains {
    u_lanes0 {0 1}
    u_lanes1 {2 3}
    u_lanes2 {4 5}
    u_lanes3 {6 7}
}
set scan_band 15.12
# scan enable tree: the cells' fanout limit, and leaf groups short enough for a small buffer
set scan_enable_fanout 8
set scan_enable_span 120.0
set scan_enable_cells {sg13g2_buf_2 sg13g2_buf_8}

# reset synchronizers beside their ports
set reset_ports {rst_core_n rst_reg_n}

# clock tree and repair
set mode_sdc {func constraints/rbf_top.func.sdc shift constraints/rbf_top.shift.sdc}
set clock_port clk_core
set partition_master rbf_lanes
set trunk_buffer sg13g2_buf_16
set trunk_step 250.0
set cts_cluster_size 8
set cts_max_skew 0.15
set sdc_hold_uncertainty 0.05
# Every repair keeps setup slack in hand. Stopped at zero slack, it left weak buffers on the
# high-fanout geometry data nets into the slope datapath.
set setup_margin 0.5
set hold_margin 0.03
set sram_hold_margin 0.1
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
