# startpoint, endpoint, slack and cells passed of the worst setup paths
proc report_worst_paths {count file} {
  set out [open $file w]
  puts $out [format "%-9s %-6s %-60s %s" slack_ps depth startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set depth [expr {[llength [lsort -unique $cells]] - 1}]
    puts $out [format "%-9.1f %-6d %-60s %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

proc report_stage {name} {
  global results
  puts "$name: worst setup slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"
  report_design_area
  report_worst_paths 20 $results/$name.paths
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $results/$name.timing
  report_logic_depth_histogram -exclude_buffers -exclude_inverters > $results/$name.depth
}
