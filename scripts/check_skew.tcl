# Usage: tclsh scripts/check_skew.tcl [clock_arrivals.csv]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] .. flow skew_plan.tcl]
set check "core_clk skew"
set rows [read_csv [argument 0 build/flow/figures/clock_arrivals.csv] $check]

# Every core_clk clock pin outside the offset groups counts, the reorder SRAMs' too.
set worst 0.0
foreach corner {slow fast} {
  set values {}
  foreach row $rows {
    if {[dict get $row clock] eq "core_clk" && [dict get $row corner] eq $corner && [dict get $row group] eq ""} {
      lappend values [nominal $row]
    }
  }
  if {![llength $values]} {
    fail $check "no core_clk arrivals at $corner"
  }
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "%-4s %d pins, skew %.1f ps" $corner [llength $values] $skew]
  set worst [expr {max($worst, $skew)}]
}
if {$worst > $skew_limit} {
  fail $check [format "%.1f ps against %d ps" $worst $skew_limit]
}
pass $check [format "%.1f ps against %d ps" $worst $skew_limit]
