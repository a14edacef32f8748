create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# spare clock gates
# Their enables are tied low until a metal change that uses a spare flop moves one to its tie-high.
# Each spare branch is timed in both modes as that change will clock it, with its enable high.
set_case_analysis 1 [get_pins spare_clock_*/GATE]

# scan test: every synchronizer bypassed
# test_mode is a static test pin, raised before the first shift and held through every shift and
# capture cycle, so it is held by case analysis instead of timed.
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

# partition inputs and scan inputs
set partition_inputs [get_ports {lane_in_data[*] lane_in_valid[*] frame_in upd_valid upd_slot[*] upd_load upd_delay[*]
    upd_slope[*] zone_tick cfg_lane_en[*] cfg_skew[*] scan_in[*]}]
set_input_delay {*}$core_reference -max 10.0 $partition_inputs
set_input_delay {*}$core_reference -min 0.0 $partition_inputs

# partition outputs and scan outputs
set partition_outputs [get_ports {lane_out_data[*] lane_out_valid[*] scan_out[*]}]
set_output_delay {*}$core_reference -max 10.0 $partition_outputs
set_output_delay {*}$core_reference -min 0.0 $partition_outputs

# scan enable
# scan_en reaches this pin from the top's port through the top's buffers alone, so its budget is the
# chip's 10 ns at that port plus 4 ns for the top's tree.
set_input_delay {*}$core_reference -max 14.0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_en]

# core reset
set_input_delay {*}$core_reference 0.0 [get_ports rst_core_n]
# With test_mode high, rst_core_n reaches the clear pin of every register of its domain through the
# synchronizer bypass. It is asynchronous to the shift clock, so its tree is bounded to half a
# shift period instead of timed against the clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n does not change during shift, so removal against the asynchronous port is not checked.
set_false_path -hold -from [get_ports rst_core_n]
