set stage_input $::env(FLOW_OUT)/5_3_eco.odb
source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# SWAPS FROM THE LIST
# The database is read as routed, with the router's patches, and nothing is extracted in this session.
set count 0
foreach line [split [string trim [exec cat $flow_out/reports/eco_swap_list.txt]] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2} {
    error "swap list: line not understood: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap list: $name or $master_name not found"
  }
  $inst swapMaster $master
  incr count
}
puts "eco swap: $count swaps applied"
write_db $flow_out/5_4_swap.odb.part
file rename -force $flow_out/5_4_swap.odb.part $flow_out/5_4_swap.odb
