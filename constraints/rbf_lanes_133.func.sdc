# Grade of 133 MHz (release 1.3.2): the partition's constraints in func with clk_core at 7.5 ns.
# Written from the 120 MHz file of release 1.3; only the core period and what is written in core
# periods change (design plan, Release 1.3.2: a 133 MHz grade):
#   port budgets 0.6 T: 5.0 ns -> 4.5 ns; rst_core_n bound 0.48 T: 4.0 ns -> 3.6 ns.
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# spare clock gates
# Their enables are tied low until a metal change that uses a spare flop moves one to its tie-high.
# Each spare branch is timed in both modes as that change will clock it, with its enable high.
set_case_analysis 1 [get_pins spare_clock_*/GATE]

# mission mode: scan shift off and every synchronizer in circuit
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

# partition inputs, registered at the edge; 0.6 of the core period
set partition_inputs [get_ports {lane_in_data[*] lane_in_valid[*] frame_in upd_valid upd_slot[*] upd_load upd_delay[*]
    upd_slope[*] zone_tick cfg_lane_en[*] cfg_skew[*] scan_in[*]}]
set_input_delay {*}$core_reference -max 4.5 $partition_inputs
set_input_delay {*}$core_reference -min 0.0 $partition_inputs

# partition outputs, registered at the edge; 0.6 of the core period
set partition_outputs [get_ports {lane_out_data[*] lane_out_valid[*] scan_out[*]}]
set_output_delay {*}$core_reference -max 4.5 $partition_outputs
set_output_delay {*}$core_reference -min 0.0 $partition_outputs

# core reset
set_input_delay {*}$core_reference 0.0 [get_ports rst_core_n]
# rst_core_n is asynchronous to the registers that it clears and only reaches the first stages of
# the partition's reset_sync, so its wire to them is bounded instead of timed against the clock, to
# 0.48 of the core period as at 120 MHz.
set_max_delay 3.6 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n is released through a synchronizer, so removal against the asynchronous port is not checked.
set_false_path -hold -from [get_ports rst_core_n]
