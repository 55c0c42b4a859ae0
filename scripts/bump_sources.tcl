# Usage: openroad -no_init -exit scripts/bump_sources.tcl, with DATABASE (default build/flow/2_3_pdn.odb) in the environment.
# Prints the [power] sources of signoff/fonyod_dsc.toml.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/2_3_pdn.odb"}]
if {![file exists $database]} {
  puts stderr "ERROR bump sources: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# BUMP ARRAY
# Each rail has one bump in every 50 um cell, and VSS sits half a cell off VDD in both directions.
# A VDD bump stands on the die centre, so the array follows the outline and both engines are fed alike.
set pitch 50.0
set centre_x [expr {($die_left + $die_right) / 2.0}]
set centre_y [expr {($die_bottom + $die_top) / 2.0}]

# M9 STRAPS
# A feed point goes on the strap's centre line, the nearest one to the bump.
proc nearest_point {boxes x y} {
  set best {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set inset [expr {min($x2 - $x1, $y2 - $y1) / 2.0}]
    set px [expr {min(max($x, $x1 + $inset), $x2 - $inset)}]
    set py [expr {min(max($y, $y1 + $inset), $y2 - $inset)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {![llength $best] || $distance < [lindex $best 2]} {
      set best [list $px $py $distance]
    }
  }
  return $best
}

foreach {rail offset} {VDD 0.0 VSS 0.5} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts stderr "ERROR bump sources: no net $rail in $database"
    exit 1
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \
                       [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
    }
  }

  set origin_x [expr {$centre_x + $offset * $pitch}]
  set origin_y [expr {$centre_y + $offset * $pitch}]
  set first_x [expr {$origin_x - floor(($origin_x - $die_left) / $pitch) * $pitch}]
  set first_y [expr {$origin_y - floor(($origin_y - $die_bottom) / $pitch) * $pitch}]
  set rows {}
  set count 0
  for {set y $first_y} {$y <= $die_top} {set y [expr {$y + $pitch}]} {
    set points {}
    for {set x $first_x} {$x <= $die_right} {set x [expr {$x + $pitch}]} {
      set point [nearest_point $boxes $x $y]
      if {![llength $point] || [lindex $point 2] > $pitch / 2.0} {
        puts stderr [format "ERROR bump sources: %s bump at (%.3f, %.3f) has no M9 strap of its net within %.1f um" \
                       $rail $x $y [expr {$pitch / 2.0}]]
        exit 1
      }
      lappend points [format {["M9", %.3f, %.3f]} {*}[lrange $point 0 1]]
      incr count
    }
    lappend rows "  [join $points {, }],"
  }
  dict set sources $rail [list $count $rows]
}

# TOML
puts [format "# scripts/bump_sources.tcl on %s: %d VDD and %d VSS bumps, %.0f um apart on each rail" \
        [file tail $database] [lindex [dict get $sources VDD] 0] [lindex [dict get $sources VSS] 0] $pitch]
foreach rail {VDD VSS} {
  puts "sources.$rail = \["
  puts [join [lindex [dict get $sources $rail] 1] \n]
  puts "\]"
}
