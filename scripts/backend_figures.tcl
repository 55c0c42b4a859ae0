# Usage: openroad -exit scripts/backend_figures.tcl, with DATABASE (default build/flow/6_final.odb) and FIGURES
# (default build/flow/figures) in the environment. Writes clock_arrivals.csv, cells.csv, hold_cells.csv and layout.txt
# there.
set ::clock_tree_built 1
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/6_final.odb"}]
set figures [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : "build/flow/figures"}]
if {![file exists $database]} {
  puts "FAIL backend figures: no database $database"
  exit 1
}
set ::env(FLOW_OUT) [file dirname $database]
set stage_input $database
source flow/load.tcl
source flow/skew_plan.tcl
source flow/clock_arrival.tcl
file mkdir $figures
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PARASITICS
# A routed database is extracted; a placed one is estimated with the clock wires on M5.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
if {$routed} {
  source flow/parasitics.tcl
  annotate_parasitics $figures/extracted.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
update_arrivals

# CLOCK ARRIVALS
set out [open $figures/clock_arrivals.csv w]
puts $out "clock,corner,pin,kind,group,early_ps,late_ps"
foreach clock {core_clk link_clk fm_clk apb_clk} {
  foreach pin [clock_sinks $clock] {
    set name [get_full_name $pin]
    set group [expr {$clock eq "core_clk" ? [offset_group $name $skew_plan] : ""}]
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macro" : "register"}]
    foreach corner {slow fast} {
      lassign [clock_arrival $pin $corner] early late
      puts $out [format "%s,%s,%s,%s,%s,%.2f,%.2f" $clock $corner $name $kind $group $early $late]
    }
  }
}
close $out

# CELLS
# Hold buffers are the resizer's, named hold* by it, and the release 1.2 ECO's delay cells, named eco_hold*.
set out [open $figures/cells.csv w]
puts $out "instance,master,area_um2,role"
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set role macro
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    set role filler
  } elseif {[string match {TAPCELL*} [$master getName]]} {
    set role tap
    set tap_area [expr {$tap_area + $area}]
  } else {
    set role [expr {[string match {hold*} [$inst getName]] || [string match {eco_hold*} [$inst getName]] ? "hold" : "logic"}]
    set cell_area [expr {$cell_area + $area}]
  }
  puts $out [format "%s,%s,%.5f,%s" [$inst getName] [$master getName] $area $role]
}
close $out

# HOLD CELLS BY ENDPOINT
# Each hold cell's output is followed through buffers and delay cells to the pins it serves: a scan input (SI),
# an SRAM input, another register or cell input (functional), or an output port.
proc hold_endpoints {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$depth < 30 && [regexp {^(BUF|HB)} [$master getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[hold_endpoints $next [expr {$depth + 1}]]
      }
    } elseif {[$master isBlock]} {
      lappend found sram
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found scan
    } else {
      lappend found functional
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  return $found
}
set out [open $figures/hold_cells.csv w]
puts $out "instance,master,endpoints"
foreach inst [$block getInsts] {
  if {![string match {hold*} [$inst getName]] && ![string match {eco_hold*} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set classes [expr {$net eq "NULL" ? "none" : [join [lsort -unique [hold_endpoints $net 0]] +]}]
  puts $out [format "%s,%s,%s" [$inst getName] [[$inst getMaster] getName] $classes]
}
close $out

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set out [open $figures/layout.txt w]
puts $out [format "die_width_um %.3f" [expr {[$die dx] / double($dbu)}]]
puts $out [format "die_height_um %.3f" [expr {[$die dy] / double($dbu)}]]
puts $out [format "core_area_um2 %.1f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "tap_area_um2 %.1f" $tap_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
close $out
puts "figures of $database written to $figures"
