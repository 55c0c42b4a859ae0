# Usage: tclsh scripts/check_offsets.tcl [clock_arrivals.csv]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] .. flow skew_plan.tcl]
set check "offset groups"
set rows [read_csv [argument 0 build/flow/figures/clock_arrivals.csv] $check]

# Each clock pin of a group is held to its group's planned offset from the common arrival, at the slow corner where
# the plan is set, and each planned offset to its limit.
set common [common_arrival $rows slow $check]
set failed {}
set worst 0.0
dict for {group entry} $skew_plan {
  set plan [dict get $entry offset]
  set offs {}
  set earliest ""
  set latest ""
  foreach row $rows {
    if {[dict get $row group] ne $group || [dict get $row corner] ne "slow"} continue
    set off [expr {[nominal $row] - $common - $plan}]
    lappend offs $off
    if {$earliest eq "" || $off < [lindex $earliest 0]} {
      set earliest [list $off [dict get $row pin]]
    }
    if {$latest eq "" || $off > [lindex $latest 0]} {
      set latest [list $off [dict get $row pin]]
    }
  }
  if {![llength $offs]} {
    fail $check "no pin of group $group"
  }
  set outside 0
  foreach off $offs {
    if {abs($off) > $offset_tolerance} {
      incr outside
    }
  }
  puts [format "%-10s %3d pins, planned %4d ps, mean %+.1f ps from plan, earliest %+.1f ps (%s), latest %+.1f ps (%s), %d outside %d ps" \
          $group [llength $offs] $plan [mean $offs] {*}$earliest {*}$latest $outside $offset_tolerance]
  set error [expr {max(abs([lindex $earliest 0]), abs([lindex $latest 0]))}]
  set worst [expr {max($worst, $error)}]
  if {$outside || abs($plan) > $offset_limit} {
    lappend failed $group
  }
}
if {[llength $failed]} {
  fail $check [format "worst pin %.1f ps from plan against %d ps, planned offsets at most %d ps, out in %s" \
                 $worst $offset_tolerance $offset_limit [join $failed {, }]]
}
pass $check [format "worst pin %.1f ps from plan against %d ps, planned offsets at most %d ps" \
               $worst $offset_tolerance $offset_limit]
