# Usage: tclsh scripts/check_utilization.tcl [layout.txt] [limit_pct]
# Cells, taps and macros over the core. The limit is what we expect to route on M2 to M7 at this outline.
source [file join [file dirname [info script]] figures.tcl]
set check "utilization"
set figures [read_pairs [argument 0 build/flow/figures/layout.txt] $check]
set limit [argument 1 70.0]

foreach key {die_width_um die_height_um core_area_um2 cell_area_um2 tap_area_um2 macro_area_um2} {
  if {![dict exists $figures $key]} {
    fail $check "no $key"
  }
}
set used [expr {[dict get $figures cell_area_um2] + [dict get $figures tap_area_um2] + [dict get $figures macro_area_um2]}]
set share [expr {100.0 * $used / [dict get $figures core_area_um2]}]
set message [format "%.2f%% of the %.2f x %.2f um outline against %.1f%%" $share \
               [dict get $figures die_width_um] [dict get $figures die_height_um] $limit]
if {$share > $limit} {
  fail $check $message
}
pass $check $message
