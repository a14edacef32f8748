set design rbf_lanes
set sdc_file constraints/rbf_lanes.func.sdc

# floorplan
set utilization 0.52
set core_margin {3.78 3.78 4.80 4.80}
# core of the outline frozen with the RTL of release 1.2 (derived at 52% from its first synthesis)
set frozen_core {1107.36 1107.54}
set macro_halo 10.0
set pin_layer Metal3
set pin_step 1.68
set pin_end_gap 15.12
set south_pin_layer Metal2
set south_pin_step 1.44

# spare groups on a grid over the standard-cell area; each lane's spare flops take a clock gate of
# their own and sit on the lane's chain
set spare_pitch 200.0
set spare_gates {spare_clock_lane0 u_lane0. spare_clock_lane1 u_lane1.}
set spare_flop_clocks {spare_clock_lane0 spare_clock_lane1}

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
set layer_adjustments {Metal1 0.3 Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}

# scan: one chain per lane, named by the instance prefix of the lane's flops
set scan_chains {
    {scan_in[0] scan_out[0] u_lane0.}
    {scan_in[1] scan_out[1] u_lane1.}
}
set scan_band 15.12
# scan enable tree: the cells' fanout limit, and leaf groups short enough for a small buffer
set scan_enable_fanout 8
set scan_enable_span 120.0
set scan_enable_cells {sg13g2_buf_2 sg13g2_buf_8}

# clock tree and repair
set mode_sdc {func constraints/rbf_lanes.func.sdc shift constraints/rbf_lanes.shift.sdc}
set cts_cluster_size 8
set cts_max_skew 0.1
set sdc_hold_uncertainty 0.05
set setup_margin 0.0
set hold_margin 0.03
set sram_hold_margin 0.1
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
