# Usage: tclsh scripts/check_insertion.tcl [clock_arrivals.csv]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] .. flow skew_plan.tcl]
set check "insertion delay"
set rows [read_csv [argument 0 build/flow/figures/clock_arrivals.csv] $check]

set latest {}
foreach row $rows {
  set key [list [dict get $row clock] [dict get $row corner]]
  set late [dict get $row late_ps]
  if {![dict exists $latest $key] || $late > [dict get $latest $key]} {
    dict set latest $key $late
  }
}

set worst 0.0
set failed {}
foreach clock {core_clk link_clk fm_clk apb_clk} {
  foreach corner {slow fast} {
    if {![dict exists $latest [list $clock $corner]]} {
      fail $check "no arrivals for $clock at $corner"
    }
    set value [dict get $latest [list $clock $corner]]
    puts [format "%-8s %-4s %6.1f ps" $clock $corner $value]
    set worst [expr {max($worst, $value)}]
    if {$value > $insertion_limit} {
      lappend failed "$clock $corner"
    }
  }
}
set common [common_arrival $rows slow $check]
puts [format "common core_clk arrival at slow %.1f ps, budget %d ps" $common $common_budget]
if {$common > $common_budget} {
  lappend failed "common core_clk arrival"
}
if {[llength $failed]} {
  fail $check [format "worst %.1f ps against %d ps, common %.1f against %d, over in [join $failed {, }]" \
                 $worst $insertion_limit $common $common_budget]
}
pass $check [format "worst %.1f ps against %d ps, common core_clk %.1f ps against %d ps" \
               $worst $insertion_limit $common $common_budget]
