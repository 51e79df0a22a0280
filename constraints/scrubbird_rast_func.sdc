source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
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

# Scan shift is off in this mode, so scan_en holds every scan multiplexer on its data input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {hreadyout hresp hrdata[*] irq}]

# gaussian link
set core [at_mean_arrival clk]
set link_inputs [get_ports {gl_valid gl_kind[*] gl_data[*]}]
set_input_delay {*}$core -max 380 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 380 [get_ports gl_credit]
set_output_delay {*}$core -min 0 [get_ports gl_credit]

# pixel writer
set pixel_outputs [get_ports {px_valid px_addr[*] px_data[*]}]
set_output_delay {*}$core -max 470 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs
set_input_delay {*}$core -max 420 [get_ports px_ready]
set_input_delay {*}$core -min 0 [get_ports px_ready]

# Scan ports carry nothing while scan_en is 0, and the chip holds them still.
# They keep a nominal 10% of the period so that no port is left untimed: a
# chain's first and last flip-flops can lie deep inside an engine, far from
# the pin over the engine's north edge.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 45} {incr chain} {
    if {$chain != 39} {
        lappend core_scan_inputs "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core -max 95 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 95 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

# ahb-lite slave and interrupt
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chain on hclk
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]

# The core reset is asynchronous and enters only its synchronizer, so it is
# bounded to one clk period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Signals between clk and hclk pass only through two-flop synchronizers or as
# data held stable while a synchronized flag moves, so each path is bounded to
# one period of the capturing clock and has no hold check.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
