# Usage: tclsh scripts/check_slvt.tcl [cells.csv]
source [file join [file dirname [info script]] figures.tcl]
set check "SLVT share"
set rows [read_csv [argument 0 build/flow/figures/cells.csv] $check]
set limit 25.0

set slvt 0
set cells 0
foreach row $rows {
  if {[dict get $row role] ni {logic hold}} continue
  incr cells
  if {[string match *_SL [dict get $row master]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail $check "no standard cells"
}
set share [expr {100.0 * $slvt / $cells}]
set message [format "%d of %d cells, %.2f%% against %.0f%%" $slvt $cells $share $limit]
if {$share > $limit} {
  fail $check $message
}
pass $check $message
