set ::clock_tree_built 1
set stage_input $::env(FLOW_OUT)/5_2_route.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
stage_report eco_before

# CELLS BEFORE THE ROUND
# Each instance's master and place, so that new, resized and moved cells can be found afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The remaining slew, setup and hold violations are repaired on the extracted wires. Unchanged cells are locked
# around legalization so that only new and resized cells move.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# Hold is mended with the HB delay cells, which the platform bars together with the other weak cells.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# Nets on a new, resized or moved cell lose their wires and are routed again. Power nets keep theirs.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $flow_out/reports/congestion_eco.rpt

# DETAILED ROUTE
if {[dict size $touched]} {
  detailed_route -output_drc $flow_out/reports/eco_drc.rpt -verbose 1
}
write_db $flow_out/5_3_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
stage_report eco
set stage_name eco
source [file join [file dirname [info script]] timing_report.tcl]

# PORT PATHS
report_checks -path_delay max -corner slow -from [all_inputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/input_paths.txt
report_checks -path_delay max -corner slow -to [all_outputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/output_paths.txt
