set ::clock_tree_built 1
set stage_input $::env(FLOW_OUT)/5_1_global_route.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK WIRE RULE
# The tree stage gives clock nets double width and spacing on M4 to M7. Wide wires that meet standard vias break
# the layers' rectangle-only rule, and the router was left with 575 such markers on M4 and M5 after 8 passes
# (run route-1), so the clock nets are routed at standard width and keep the double spacing.
create_ndr -name clock_spacing -spacing {M4:M7 *2}
set spacing_rule [$block findNonDefaultRule clock_spacing]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule $spacing_rule
  }
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing unless the rules change. The kit has no
# diode cell, so only jumpers can repair.
set antenna_nets [check_antennas]
if {[string is integer -strict $antenna_nets] && $antenna_nets > 0} {
  repair_antennas -jumper_only
  check_antennas
}

# DETAILED ROUTE
# The layers come from set_routing_layers above.
detailed_route -output_drc $flow_out/reports/route_drc.rpt -save_guide_updates -verbose 1
source [file join [file dirname [info script]] parasitics.tcl]
set open_nets [unrouted_nets]
if {[llength $open_nets]} {
  error "[llength $open_nets] nets left unrouted: [lrange $open_nets 0 9]"
}
write_db $flow_out/5_2_route.odb.part

# REPORTS
# Extraction drops the router's patches, so it comes after the database is written.
annotate_parasitics $flow_out/5_2_route.spef
stage_report route
set violations [regexp -all -line {^\s*violation type:} [exec cat $flow_out/reports/route_drc.rpt]]
set report [open $flow_out/reports/route.txt a]
puts $report "router_violations $violations"
close $report
puts "router_violations $violations"
file rename -force $flow_out/5_2_route.odb.part $flow_out/5_2_route.odb
