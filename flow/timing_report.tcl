# Worst and total negative slack of each clock at each corner, the worst paths, and area.
# A stage that names itself keeps its reports apart from later stages.
set report_dir [expr {[info exists stage_name] ? "$flow_out/reports/$stage_name" : "$flow_out/reports"}]
file mkdir $report_dir
set summary [open $report_dir/timing_summary.txt w]
foreach corner {slow fast} {
  foreach group {core_clk link_clk fm_clk apb_clk} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -path_group $group -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $group] 0]
      set worst [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
      puts $summary [format "%-5s %-14s %-6s worst %8s total %10.1f failing %d" $corner $group $check $worst $total [llength $paths]]
    }
  }
}
close $summary
report_checks -path_delay min_max -path_group {{path delay}} -format end >> $report_dir/timing_summary.txt
puts [exec cat $report_dir/timing_summary.txt]

close [open $report_dir/setup_slow.txt w]
close [open $report_dir/hold_fast.txt w]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  report_checks -path_delay max -corner slow -path_group $group -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 >> $report_dir/setup_slow.txt
  report_checks -path_delay min -corner fast -path_group $group -group_path_count 5 -digits 1 >> $report_dir/hold_fast.txt
}
report_design_area > $report_dir/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# Paths that set the core clock: rate buffer into the decoders, the pointer loop, line buffer to clip.
report_checks -path_delay max -corner slow -from [get_cells *u_rate_buffer*u_macro] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $report_dir/rate_buffer_paths.txt
report_checks -path_delay max -corner slow -from [get_cells *u_entropy.u_component*] \
  -to [get_cells *u_entropy.u_component*] -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/pointer_loop_paths.txt
report_checks -path_delay max -corner slow -from [get_cells *u_line_buffer*u_macro] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $report_dir/line_buffer_paths.txt
