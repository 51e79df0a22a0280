set options [dict merge {blackbox {}} $argv]
set top [dict get $options top]
set out [dict get $options out]

# The scan swap after the floorplan turns every flop into an SDFH of the same
# drive, so flops without such a twin (Q outputs, set and reset pins) and
# latches are barred. The platform's own bars come first.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
read_liberty -dont_use $barred {*}[dict get $options libs]
read_liberty {*}[dict get $options macros]
set_thread_count 4

# design
set boxes {}
foreach box [dict get $options blackbox] {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}[dict get $options files]

# Registers pair by name with the RTL for the equivalence checks, and a flop
# never holds the complement of its RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the registers' mean clock arrival, so the tree's
# latency cancels at the ports as it does between registers. The clocks are
# therefore taken as arriving at once.
set_clock_latency 0 [all_clocks]

# A late derate 5% above the layout's leaves room for what placement loses.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/synth_stages

# reports
report_results > $out/synth_report.txt
report_design_area >> $out/synth_report.txt
report_self_check >> $out/synth_report.txt
report_checks -path_count 20 -format end >> $out/synth_report.txt
report_checks -path_count 5 >> $out/synth_report.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
