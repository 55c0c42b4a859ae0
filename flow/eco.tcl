set ::clock_tree_built 1
# ECO on the routed database, as one round. Threshold-voltage swaps come first: the three flavours of a cell share
# its layout, so they change no wire. Only where misses remain, or the clock, SRAM branches or slew need mending,
# are cells added or resized; the edited placement is then routed again globally, and in detail only the nets that
# have a new, moved or resized cell on them lose their wires; every other net keeps its wires, which the router
# leaves alone in its first passes. The timing comes from the route stage's SPEF of the same database, not from a
# new extraction: extraction drops the router's patches in memory, and the detailed route over kept wires of the
# trials on eco-2 and eco-3, which extracted first, rose to 1.3 million markers within its first pass.
# Environment: FLOW_OUT; ECO_INPUT (default FLOW_OUT/5_2_route.odb) with its SPEF beside it (ECO_SPEF, default the
# input's name with .spef); ECO_OUTPUT (default FLOW_OUT/5_3_eco.odb; make names it .part until the TT session after the
# ECO has run); ECO_CLOCK_LIST, the TT session's list of clock
# drivers (default FLOW_OUT/reports/eco_clock_drivers.txt).
set stage_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$::env(FLOW_OUT)/5_2_route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "[file rootname $stage_input].spef"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$::env(FLOW_OUT)/5_3_eco.odb"}]
set clock_list [expr {[info exists ::env(ECO_CLOCK_LIST)] ? $::env(ECO_CLOCK_LIST) :
                      "$::env(FLOW_OUT)/reports/eco_clock_drivers.txt"}]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] skew_plan.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] margins.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M7 -clock M4-M7
read_stage_parasitics $eco_spef
stage_report eco_before

# CELLS BEFORE THE ROUND
# Each instance's master and place, so that new, resized and moved cells can be found afterwards. Nets whose pins
# change without a change of their cells are collected in edited_nets.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Each signal net's pins, so that a net whose pins change in any way (a buffer, a clone, a swap of input pins) is
# routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set edited_nets {}

# THRESHOLD-VOLTAGE SWAPS
# Setup: every L or R cell on a path under the setup margin at SS takes its SLVT twin. Hold: a cell on a path under the
# hold margin at FF takes the next slower flavour while every path through it keeps 10 ps of setup (vt_swap.tcl).
set vt_setup [swap_for_setup [expr {$setup_margin + 1.0}]]
set vt_hold [swap_for_hold [expr {$hold_margin + 1.0}] 10.0]
puts "eco: $vt_setup cells to SLVT for setup, $vt_hold cells to a slower flavour for hold"

# ROUTE NEEDED
# Cells are added or resized, and everything routed again, only for what the swaps cannot mend.
set clock_drivers 0
foreach line [split [exec cat $clock_list] \n] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    incr clock_drivers
  }
}
set common [common_arrival]
set sram_off 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set last [[[$pin getNet] getFirstOutput] getInst]
  if {![regexp {^clk_(rb_sram|lb_sram|common)_\d+_\d+$} [$last getName] -> group]} {
    error "SRAM [$inst getName]: clock from [$last getName], not a branch"
  }
  set target [expr {$group eq "common" ? $common : $common + [dict get $skew_plan $group offset]}]
  if {abs([sink_arrival $pin] - $target) > 10.0} {
    incr sram_off
  }
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set route_needed [expr {$clock_drivers > 0 || $sram_off > 0 || $slew_misses > 0 || $cap_misses > 0 ||
                        $setup_worst < $setup_margin || $hold_worst < $hold_margin}]
puts [format "eco: %d clock drivers listed, %d SRAM branches off, %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps; %s" \
  $clock_drivers $sram_off $slew_misses $cap_misses $setup_worst $hold_worst \
  [expr {$route_needed ? "cells are added and the design is routed again" : "no routing change"}]]

if {$route_needed} {

# CLOCK-PIN SLEW
# Drivers that the TT session lists (none, where the tree stage met its bar) are resized or split.
mend_clock_slew $clock_list 1

# SRAM BRANCHES
# The branches were sized on placement estimates. Each SRAM's routed arrival is held against its target (the
# common arrival, plus its group's offset), and a branch more than 10 ps off loses or gains whole stages: a
# stage is bypassed where its neighbours stand closest together, and a stage is added ahead of the last one.
update_arrivals
set common [common_arrival]
puts [format "common core_clk arrival before the branch trim: %.1f ps" $common]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set last [[[$pin getNet] getFirstOutput] getInst]
  if {![regexp {^(clk_(rb_sram|lb_sram|common)_\d+)_(\d+)$} [$last getName] -> chain group count]} {
    error "SRAM [$inst getName]: clock from [$last getName], not a branch"
  }
  set stages {}
  for {set stage 0} {[set buffer [$block findInst ${chain}_$stage]] ne "NULL"} {incr stage} {
    lappend stages $buffer
  }
  set target [expr {$group eq "common" ? $common : $common + [dict get $skew_plan $group offset]}]
  set arrival [sink_arrival $pin]
  set error [expr {$arrival - $target}]
  set outputs [lmap buffer $stages {sink_arrival [$buffer findITerm A]}]
  set step [expr {[llength $stages] > 2 ?
                  ([lindex $outputs end-1] - [lindex $outputs 0]) / ([llength $stages] - 2) : 20.0}]
  set change [expr {abs($error) > 10.0 ? round($error / $step) : 0}]
  puts [format "SRAM %s: %s, %d stages of %.1f ps, %.1f ps against %.1f, %+d stages" [$inst getName] $chain \
          [llength $stages] $step $arrival $target [expr {-$change}]]
  # Bypass: the stages between the first and the last whose input driver and output load stand closest
  for {set removed 0} {$removed < $change} {incr removed} {
    set best ""
    for {set index 1} {$index < [llength $stages] - 1} {incr index} {
      set stage [lindex $stages $index]
      lassign [iterm_xy [[lindex $stages [expr {$index - 1}]] findITerm Y]] x1 y1
      lassign [iterm_xy [[lindex $stages [expr {$index + 1}]] findITerm A]] x2 y2
      set span [expr {hypot($x2 - $x1, $y2 - $y1)}]
      if {$best eq "" || $span < [lindex $best 1]} {
        set best [list $index $span]
      }
    }
    if {$best eq ""} {
      error "SRAM [$inst getName]: branch $chain has no stage left to bypass"
    }
    set index [lindex $best 0]
    set stage [lindex $stages $index]
    set in [[$stage findITerm A] getNet]
    set out [[$stage findITerm Y] getNet]
    set load [[lindex $stages [expr {$index + 1}]] findITerm A]
    set stage_name [$stage getName]
    $load disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $out
    $load connect $in
    lappend edited_nets $in
    set stages [lreplace $stages $index $index]
    puts "  bypassed $stage_name"
  }
  # Added stages: a buffer of the branch's stage size at the last stage, driving it
  for {set added 0} {$added < -$change} {incr added} {
    set last [lindex $stages end]
    set in [[$last findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[lindex $stages 0] getMaster] ${chain}_eco_$added]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$last findITerm A] disconnect
    [$buffer findITerm A] connect $in
    set net [odb::dbNet_create $block ${chain}_eco_${added}_net]
    $net setSigType CLOCK
    if {[$in getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$in getNonDefaultRule]
    }
    [$buffer findITerm Y] connect $net
    [$last findITerm A] connect $net
    lappend edited_nets $in
    puts "  added ${chain}_eco_$added"
  }
}
update_arrivals
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "SRAM %s: %.1f ps after the trim (new wires not yet extracted)" [$inst getName] \
            [sink_arrival [$inst findITerm clk]]]
  }
}

# SLEW, CAPACITANCE, SETUP
# Slew and capacitance are repaired with a margin under the libraries' limits, since the nets routed again here
# are not extracted before sign-off. The slew of the test-enable net at the clock gates' SE pins (up to 381 ps at
# FF on run eco-2) is among them. Setup repair keeps every buffer: a removal left a pin without a segment for the
# global router (GRT-0703, run eco-2).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [expr {$setup_margin + 1.0}] -repair_tns 100 -skip_buffer_removal

# HOLD
# A delay cell goes at each register input under the hold margin at FF with 4 ps to spare, at the pin alone,
# so that no setup path that shares the driver is slowed (an HB4 on a shared dequantizer output cost 40.9 ps of
# setup on run eco-2). HB1 first, then the next size while hold misses its margin and setup stays met. SRAM inputs are
# mended the same way, with the cell at the pin.
# insert_buffer renames what it creates, so the cell is found as the new driver of the pin.
update_arrivals
# Endpoints are collected by name first, because each insertion invalidates the timer's paths.
set endpoints {}
set hold_goal [expr {$hold_margin + 4.0}]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $hold_goal] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set fixes 0
foreach pin_name $endpoints {
  # Output ports are left to the port buffers and listed.
  if {[llength [get_pins -quiet $pin_name]] == 0} {
    puts "hold fix: $pin_name is no cell pin, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
    -buffer_name holdfix_$fixes -net_name holdfix_${fixes}_net -location [iterm_xy $iterm]
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  if {[[$cell getMaster] getName] ne "HB1xp67_ASAP7_75t_L"} {
    error "hold fix: no delay cell found ahead of $pin_name"
  }
  update_arrivals
  set kept HB1xp67
  foreach size {HB2xp67 HB3xp67 HB4xp67} {
    if {[get_property [get_pins $pin_name] slack_min] >= $hold_goal} break
    $cell swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    update_arrivals
    if {[get_property [get_pins $pin_name] slack_max] < $setup_margin} {
      $cell swapMaster [$db findMaster ${kept}_ASAP7_75t_L]
      update_arrivals
      break
    }
    set kept $size
  }
  puts [format "hold fix: %s behind %s (%s), hold %.1f ps, setup %.1f ps" $pin_name [$cell getName] $kept \
          [get_property [get_pins $pin_name] slack_min] [get_property [get_pins $pin_name] slack_max]]
  incr fixes
}
puts "hold fix: $fixes delay cells inserted"

# PLACEMENT OF NEW CELLS
# Unchanged cells are locked around legalization, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

}

# CHANGED CELLS
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
incr changed [llength $edited_nets]
puts "eco: $changed cells or nets changed"

if {$route_needed} {
  # GLOBAL ROUTE
  set_global_routing_layer_adjustment M2 0.65
  set_global_routing_layer_adjustment M3 0.50
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -congestion_iterations 100 -congestion_report_file $flow_out/reports/congestion_eco.rpt -verbose

  # SIGNAL WIRES
  # A net loses its wires where one of its pins changed: on a cell that is new, moved, or of another footprint (a
  # threshold-voltage twin has the same layout and keeps its wires), where its list of pins changed, and on the
  # nets edited by name above.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      set footprint_before [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
      set footprint_after [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
      if {$location eq [$inst getLocation] && $footprint_before eq $footprint_after} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $edited_nets {
    dict set touched [$net getName] $net
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }

  # NEIGHBOURS OF CHANGED CELLS
  # A kept wire beside a new cell can leave an untouched neighbour's pin with no access point, and the router then
  # stops (DRT-1231 on a scan-enable pin in make-3's first ECO). The nets of every cell within 1 um of a changed
  # cell, on its row or the rows above and below, lose their wires too.
  set changed_boxes {}
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$location eq [$inst getLocation] &&
          [regsub {_ASAP7_75t_(L|R|SL)$} $master {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} continue
    }
    lappend changed_boxes [list [$box xMin] [$box xMax] [$box yMin] [expr {[$box yMax] - [$box yMin]}]]
  }
  set reach [expr {$dbu * 1}]
  set neighbours 0
  foreach changed $changed_boxes {
    lassign $changed x1 x2 y height
    foreach row_y [list [expr {$y - $height}] $y [expr {$y + $height}]] {
      if {![dict exists $rows $row_y]} continue
      foreach entry [dict get $rows $row_y] {
        lassign $entry left right inst
        if {$right < $x1 - $reach || $left > $x2 + $reach} continue
        incr neighbours
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
  puts "eco: [llength $changed_boxes] changed cells, $neighbours cells beside them"
  set removed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: wires of $removed nets removed, [dict size $touched] nets to route"

  # DETAILED ROUTE
  # Should the router still find a pin without an access point, the nets of that pin's cell lose their wires and it
  # runs again. The pin is read from this session's log (STAGE_LOG), since the error carries only its number.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $flow_out/reports/eco_drc.rpt -verbose 1} message]} break
    set pin ""
    if {[info exists ::env(STAGE_LOG)] && [file readable $::env(STAGE_LOG)]} {
      foreach {line found} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} \
                              [exec cat $::env(STAGE_LOG)]] {
        set pin $found
      }
    }
    if {$attempt >= 6 || $pin eq "" || [string first / $pin] < 0} {
      error "detailed route failed: $message"
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route failed on $pin, whose cell is not found"
    }
    set removed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "eco: no access point at $pin, wires of $removed nets of [$inst getName] removed, route $attempt repeated"
  }
  set open_nets [unrouted_nets]
  if {[llength $open_nets]} {
    error "[llength $open_nets] nets left unrouted: [lrange $open_nets 0 9]"
  }
  set violations [regexp -all -line {^\s*violation type:} [exec cat $flow_out/reports/eco_drc.rpt]]
} else {
  set violations 0
}
write_db $eco_output

# REPORTS
annotate_parasitics [regsub {\.odb(\.part)?$} $eco_output .spef]
stage_report eco
set report [open $flow_out/reports/eco.txt a]
puts $report "eco_changes $changed"
puts $report "router_violations $violations"
close $report
puts "router_violations $violations"
set stage_name eco
source [file join [file dirname [info script]] timing_report.tcl]

# PORT PATHS
report_checks -path_delay max -corner slow -from [all_inputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/input_paths.txt
report_checks -path_delay max -corner slow -to [all_outputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/output_paths.txt
