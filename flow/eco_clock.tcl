# Clock-pin slew at the typical corner, where the limit of 60 ps stands (the sign-off bar for ASAP7). The two-corner
# sessions of the other stages cannot time TT, so this session reads only the TT libraries. It lists each clock
# driver whose sinks exceed the margin, and the ECO stage mends those drivers.
# Environment: FLOW_OUT; ECO_DATABASE (default FLOW_OUT/5_2_route.odb); ECO_CLOCK_REPORT (the list written).
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_out $::env(FLOW_OUT)
set database [expr {[info exists ::env(ECO_DATABASE)] ? $::env(ECO_DATABASE) : "$flow_out/5_2_route.odb"}]
set report_file [expr {[info exists ::env(ECO_CLOCK_REPORT)] ? $::env(ECO_CLOCK_REPORT) : "$flow_out/reports/eco_clock_drivers.txt"}]
set limit 60.0
# Drivers are listed from 4 ps under the limit, for the wire that the ECO routes again around them.
set margin 4.0
file mkdir [file dirname $report_file]

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2{11120,20122,20123}.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $database
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
annotate_parasitics $flow_out/eco_clock_tt.spef {}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Worst rising or falling slew at each register and macro clock pin, in ps (the libraries' time unit)
set drivers {}
set over 0
set pins 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr pins
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    incr over
  }
  if {$slew <= $limit - $margin} continue
  set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set name [$driver getName]
  if {![dict exists $drivers $name]} {
    dict set drivers $name [list [[$driver getMaster] getName] $slew 1]
  } else {
    lassign [dict get $drivers $name] master most count
    dict set drivers $name [list $master [expr {max($most, $slew)}] [incr count]]
  }
}
if {!$pins} {
  error "no clock pin found"
}
set out [open $report_file w]
puts $out "# clock_pins $pins over_limit $over worst_ps [format %.1f $worst] (TT, limit $limit ps)"
puts $out "# driver master worst_slew_ps pins_over_[expr {$limit - $margin}]_ps"
dict for {name entry} $drivers {
  lassign $entry master most count
  puts $out [format "%s %s %.1f %d" $name $master $most $count]
}
close $out
puts [format "clock pins at TT: %d, %d over %.0f ps, worst %.1f ps; %d drivers listed in %s" \
        $pins $over $limit $worst [dict size $drivers] $report_file]
