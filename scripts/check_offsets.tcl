# Usage: tclsh scripts/check_offsets.tcl [clock_arrivals.csv]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] .. flow skew_plan.tcl]
set check "offset groups"
set rows [read_csv [argument 0 build/flow/figures/clock_arrivals.csv] $check]

# A group's arrival is its pins' mean less the common arrival, judged at the slow corner where it was planned.
set common [common_arrival $rows slow $check]
set failed {}
set worst 0.0
dict for {group entry} $skew_plan {
  set values {}
  foreach row $rows {
    if {[dict get $row group] eq $group && [dict get $row corner] eq "slow"} {
      lappend values [nominal $row]
    }
  }
  if {![llength $values]} {
    fail $check "no pin of group $group"
  }
  set routed [expr {[mean $values] - $common}]
  set plan [dict get $entry offset]
  set error [expr {abs($routed - $plan)}]
  puts [format "%-10s %3d pins, planned %4d ps, routed %6.1f ps, off by %.1f ps" $group [llength $values] $plan $routed $error]
  set worst [expr {max($worst, $error)}]
  if {$error > $offset_tolerance || abs($routed) > $offset_limit} {
    lappend failed $group
  }
}
if {[llength $failed]} {
  fail $check [format "worst %.1f ps from plan against %d ps, out in [join $failed {, }]" $worst $offset_tolerance]
}
pass $check [format "worst %.1f ps from plan against %d ps" $worst $offset_tolerance]
