# Grade of 133 MHz (release 1.3.2): the top's constraints in func with clk_core at 7.5 ns.
# Written from the 120 MHz file of release 1.3; only the core period and what is written in core
# periods change (design plan, Release 1.3.2: a 133 MHz grade): the rst_core_n bound 0.48 T,
# 4.0 ns -> 3.6 ns, and both register port crossing bounds 0.96 T, 8.0 ns -> 7.2 ns. The south
# budgets (3.3 ns in, 3.7 ns out), clk_reg and its ports and the rst_reg_n bound stay absolute.
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# spare clock gates, the partitions' too where both levels are read flat
# Their enables are tied low until a metal change that uses a spare flop moves one to its tie-high.
# Each spare branch is timed in both modes as that change will clock it, with its enable high.
set_case_analysis 1 [get_pins -hierarchical spare_clock_*/GATE]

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

# clk_core: sample input from the link block
set core_reference [at_mean_arrival clk_core]
set sample_inputs [get_ports {in_data[*] in_valid[*] in_frame}]
set_input_delay {*}$core_reference -max 3.3 $sample_inputs
set_input_delay {*}$core_reference -min 0.0 $sample_inputs

# clk_core: sample output to the beam-sum block
set sample_outputs [get_ports {out_data[*] out_valid[*]}]
set_output_delay {*}$core_reference -max 3.7 $sample_outputs
set_output_delay {*}$core_reference -min 0.0 $sample_outputs

# clk_core: scan chains 0 to 8
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core_reference -max 3.3 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_reference -max 3.7 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs

# clk_core: reset
set_input_delay {*}$core_reference 0.0 [get_ports rst_core_n]
# rst_core_n is asynchronous to the registers that it clears and only reaches the first stages of
# the core reset_sync, so its wire to them is bounded instead of timed against the clock, to 0.48 of
# the core period as at 120 MHz.
set_max_delay 3.6 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n is released through a synchronizer, so removal against the asynchronous port is not checked.
set_false_path -hold -from [get_ports rst_core_n]

# clk_reg: register port
set reg_reference [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_reference -max 22.0 $reg_inputs
set_input_delay {*}$reg_reference -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_reference -max 22.0 $reg_outputs
set_output_delay {*}$reg_reference -min 0.0 $reg_outputs

# clk_reg: scan chain 9
set_input_delay {*}$reg_reference -max 22.0 [get_ports {scan_in[9]}]
set_input_delay {*}$reg_reference -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$reg_reference -max 22.0 [get_ports {scan_out[9]}]
set_output_delay {*}$reg_reference -min 0.0 [get_ports {scan_out[9]}]

# clk_reg: reset
set_input_delay {*}$reg_reference 0.0 [get_ports rst_reg_n]
# rst_reg_n is asynchronous to the registers that it clears and only reaches the first stages of
# the register port reset_sync, so its wire to them is bounded instead of timed against the clock.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_reg_n]
# rst_reg_n is released through a synchronizer, so removal against the asynchronous port is not checked.
set_false_path -hold -from [get_ports rst_reg_n]

# crossing from clk_reg to clk_core
# The request enters the core through sync_bit, and the address, data and write flag that the core
# copies are held stable until the acknowledge, so this crossing is bounded instead of timed, to
# 0.96 of the core period as at 120 MHz.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold has no meaning between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# crossing from clk_core to clk_reg
# The acknowledge enters the register port through sync_bit, and the read data are held stable
# until the request falls, so this crossing is bounded instead of timed, to 0.96 of the core period
# as at 120 MHz.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold has no meaning between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
