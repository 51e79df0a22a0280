source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views hold one corner only, so they get twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Shift mode: scan_en holds every scan multiplexer on its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {hreadyout hresp hrdata[*] irq}]

# chains 0 to 38 and 40 to 44 on clk
set core [at_mean_arrival clk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 45} {incr chain} {
    if {$chain != 39} {
        lappend core_scan_inputs "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

# chain 39 on hclk
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]

# link and pixel ports
set core_inputs [get_ports {gl_valid gl_kind[*] gl_data[*] px_ready}]
set core_outputs [get_ports {gl_credit px_valid px_addr[*] px_data[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ahb-lite and interrupt
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric -max 4000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 4000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# The core reset is asynchronous and enters only its synchronizer, so it is
# bounded to one clk period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Functional paths between clk and hclk pass only through two-flop
# synchronizers or as data held stable while a synchronized flag moves, so
# each is bounded to one period and has no hold check. No chain crosses.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
