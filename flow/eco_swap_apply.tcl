set round [expr {[info exists ::env(SWAP_ROUND)] ? $::env(SWAP_ROUND) : "first"}]
set stage_input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "$::env(FLOW_OUT)/5_3_eco.odb"}]
set output [expr {[info exists ::env(SWAP_OUTPUT)] ? $::env(SWAP_OUTPUT) : "$::env(FLOW_OUT)/5_4_swap.odb"}]
source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# SWAPS FROM THE LIST
# The database is read as routed, with the router's patches, and nothing is extracted in this session.
set list_file $flow_out/reports/[expr {$round eq "first" ? "eco_swap" : "eco_swap_$round"}]_list.txt
set count 0
foreach line [split [string trim [exec cat $list_file]] \n] {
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
puts "eco swap, $round round: $count swaps applied"
write_db $output
