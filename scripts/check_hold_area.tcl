# Usage: tclsh scripts/check_hold_area.tcl [cells.csv]
source [file join [file dirname [info script]] figures.tcl]
set check "hold buffer area"
set rows [read_csv [argument 0 build/flow/figures/cells.csv] $check]
set limit 10.0

set hold 0.0
set cells 0.0
set count 0
foreach row $rows {
  set role [dict get $row role]
  if {$role ni {logic hold}} continue
  set cells [expr {$cells + [dict get $row area_um2]}]
  if {$role eq "hold"} {
    set hold [expr {$hold + [dict get $row area_um2]}]
    incr count
  }
}
if {$cells == 0.0} {
  fail $check "no standard cells"
}
set share [expr {100.0 * $hold / $cells}]
set message [format "%d buffers, %.1f um2, %.2f%% of %.1f um2 standard-cell area against %.0f%%" $count $hold $share $cells $limit]
if {$share >= $limit} {
  fail $check $message
}
pass $check $message
