# Usage: openroad -exit scripts/skew_budget.tcl, with DATABASE (default build/flow/3_2_place.odb) in the environment.
# Worst setup slack into and out of each offset group with ideal clocks, and the offset that would balance them.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/3_2_place.odb"}]
if {![file exists $database]} {
  puts "FAIL skew budget: no database $database"
  exit 1
}
set ::env(FLOW_OUT) [file dirname $database]
set stage_input $database
source flow/load.tcl
source flow/skew_plan.tcl
source flow/clock_arrival.tcl
estimate_parasitics -placement

proc worst {args} {
  set path [lindex [find_timing_paths -path_delay max -corner slow {*}$args] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

# A later clock at a group gives each path into it that much more time and each path out of it that much less,
# so the offset that leaves both sides the same slack is half their difference.
dict for {group entry} $skew_plan {
  set pins {}
  foreach pattern [dict get $entry pins] {
    lappend pins {*}[get_pins -quiet $pattern]
  }
  set cells [get_cells -of_objects $pins]
  if {![llength $pins]} {
    puts "FAIL skew budget: no pin of group $group"
    exit 1
  }
  set into [worst -to $cells]
  set out_of [worst -from $cells]
  if {$into eq "" || $out_of eq ""} {
    puts [format "%-10s %3d pins: slack into %s, out of %s" $group [llength $pins] $into $out_of]
    continue
  }
  set balance [expr {($out_of - $into) / 2.0}]
  set balance [expr {max(-$offset_limit, min($offset_limit, $balance))}]
  puts [format "%-10s %3d pins: slack into %.1f ps, out of %.1f ps, balanced offset %.0f ps, planned %d ps" \
          $group [llength $pins] $into $out_of $balance [dict get $entry offset]]
}
