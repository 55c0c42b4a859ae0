set stage_input $::env(FLOW_OUT)/2_1_floorplan.odb
source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN FLOPS
# scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive and flavour, under the
# same name. Shift enables and scan inputs are connected after global placement, where they are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  incr swapped
}
puts "scan flops: $swapped"

# REPORT
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $flow_out/reports/scan_swap.txt w]
puts $report "scan_flops $swapped"
puts $report [format "cell_area_um2 %.1f" $std_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $flow_out/reports/scan_swap.txt]

write_db $flow_out/2_2_scan.odb.part
file rename -force $flow_out/2_2_scan.odb.part $flow_out/2_2_scan.odb
