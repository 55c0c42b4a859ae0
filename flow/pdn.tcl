set stage_input $::env(FLOW_OUT)/2_2_scan.odb
source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, M5 and M6 straps over the whole core (M5 also crosses every SRAM to reach its M4 supply pins),
# then M7, and M8 and M9 for supply only. The block is fed from above on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0

# M8 AND M9
# Straps are wider and closer over the densest cluster, the rate-buffer pair and its decoders under the north edge,
# and over the line-buffer walls. M9 runs north-south, so its wide straps follow the walls and the pair.
# M8 runs east-west, so its wide straps cover the north band of the pair's height.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set dense_x {}
set north_band $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  if {[$box yMax] >= [$core yMax]} {
    lappend dense_x [list $x1 $x2]
    set north_band [expr {min($north_band, $y1)}]
  } elseif {[$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax]} {
    lappend dense_x [list $x1 $x2]
  }
}

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x1 x2
    if {[llength $merged] && $x1 <= [lindex $merged end 1] + 1.0} {
      lset merged end 1 [expr {max($x2, [lindex $merged end 1])}]
    } else {
      lappend merged [list $x1 $x2]
    }
  }
  return $merged
}

# Straps are laid in pairs, 1.6 um wide every 10.8 um, or 2.0 um wide (the layer's widest) every 6 um over a
# dense span. Each span gets its own call with an offset and a count, so that no two calls overlap.
proc add_upper_straps {layer spans low high} {
  set edge $low
  foreach span [concat [merge_spans $spans] [list [list $high $high]]] {
    lassign $span x1 x2
    foreach {from to width pitch} [list $edge $x1 1.6 10.8 $x1 $x2 2.0 6.0] {
      set count [expr {int(($to - $from) / $pitch)}]
      if {$to - $from - $count * $pitch >= 2 * $width + 1.8} {
        incr count
      }
      if {$count > 0} {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing 0.8 -pitch $pitch \
          -offset [expr {$from - $low + 0.5}] -number_of_straps $count
      }
    }
    set edge $x2
  }
}
add_upper_straps M9 $dense_x $core_left $core_right
add_upper_straps M8 [list [list $north_band $core_top]] $core_bottom $core_top

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, and the default via arrays put them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays on 1.6 um straps break the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_out/2_3_pdn.odb.part
file rename -force $flow_out/2_3_pdn.odb.part $flow_out/2_3_pdn.odb
