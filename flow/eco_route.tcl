set ::clock_tree_built 1
# ECO_ROUND names the database pair: 5_3_eco (first round) or 5_4_fix (second)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "5_3_eco"}]
set stage_input $::env(FLOW_OUT)/${round}_placed.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# SIGNAL WIRES
# With its guides stored in the database (route stage, -save_guide_updates), every net is routed again by the
# detailed router, and wires left in place collided with their own new routes (over 2 million markers half-way
# through the first pass of run eco-2). The signal wires are therefore removed, and the router starts from the
# stored guides, which the ECO's incremental global route has brought up to date for the nets it changed.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco route: wires of $removed nets removed"

# DETAILED ROUTE
set stage_name [expr {$round eq "5_3_eco" ? "eco" : "eco_fix"}]
detailed_route -output_drc $flow_out/reports/${stage_name}_drc.rpt -verbose 1
set open_nets [unrouted_nets]
if {[llength $open_nets]} {
  error "[llength $open_nets] nets left unrouted: [lrange $open_nets 0 9]"
}
write_db $flow_out/$round.odb

# REPORTS
annotate_parasitics $flow_out/$round.spef
stage_report $stage_name
set violations [regexp -all -line {^\s*violation type:} [exec cat $flow_out/reports/${stage_name}_drc.rpt]]
set report [open $flow_out/reports/$stage_name.txt a]
puts $report "router_violations $violations"
close $report
puts "router_violations $violations"
source [file join [file dirname [info script]] timing_report.tcl]

# PORT PATHS
report_checks -path_delay max -corner slow -from [all_inputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/input_paths.txt
report_checks -path_delay max -corner slow -to [all_outputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/output_paths.txt
