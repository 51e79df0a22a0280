source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The accumulator views hold one corner only, so they get twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Scan shift is off in this mode, so scan_en holds every scan multiplexer on its data input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every pin is registered on both sides, and the top level takes 60% of the
# period between an engine pin and its own register.
set core [at_mean_arrival clk]
set boundary [expr {0.6 * 943}]
set engine_inputs [get_ports {rst_n rec_valid rec_kind[*] rec_data[*] drn_ready}]
set engine_outputs [get_ports {rec_credit drn_valid drn_addr[*] drn_data[*] drn_last stat_busy stat_tile_done stat_full}]
set_input_delay {*}$core -max $boundary $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set_output_delay {*}$core -max $boundary $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# Scan ports carry nothing while scan_en is 0. They keep 40% of the period, the
# share that they have in shift, so that no port is left untimed.
set_input_delay {*}$core -max 377 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 377 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
