set ::clock_tree_built 1
# The hold and slew stage, on the routed and swapped database. Delay cells go at the register inputs that the swap
# stage's one-corner sessions leave under the hold margin at FF, and drivers are sized up (or their farther loads
# split off) where a pin's slew on the extracted wires is within 5% of its limit at SS or FF. Only the nets that
# these cells change are routed again, and the stage then extracts its own wires and reports the slew that is left.
# The swap stage mends hold by flavour alone, and on make-6 its margin round found nothing more to
# swap at two endpoints 0.94 ps short. The ECO stage repairs slew on estimates before its route, and in builds of
# commit 8f31450 the routed wires left 11 pins up to 325.6 ps at FF in sign-off, over the 320 ps limit.
set stage_input $::env(FLOW_OUT)/5_4_swap.odb
set hold_output $::env(HOLD_OUTPUT)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] slew_fix.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
# Swaps change no wire, so the swap stage's extraction of the routed database holds for its swapped copy.
read_stage_parasitics $flow_out/eco_swap_before.spef
set_propagated_clock [all_clocks]

# ENDPOINTS
# Every endpoint in the final one-corner hold reports of the swap stage (func and shift at FF), which list the
# register inputs under the hold margin with their slack as sign-off times it.
set endpoints {}
foreach mode {func shift} {
  set file $flow_out/reports/margins_final_${mode}_fast.txt
  if {![file exists $file]} {
    error "no hold margin report $file"
  }
  foreach line [lrange [split [string trim [exec cat $file]] \n] 1 end] {
    if {![regexp {^(\S+)\t(-?[\d.]+)$} $line -> pin slack]} {
      error "hold margin report: line not understood: $line"
    }
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
}
puts "hold: [dict size $endpoints] endpoints under the margin of $hold_margin ps at FF in the swap stage's reports"
set hold_goal [expr {$hold_margin + 3.0}]
set setup_floor [expr {$setup_margin + 10.0}]

# SLEW
# Before the delay cells, so that their sizes are chosen with the mended drivers' timing.
proc corner_misses {} {
  set misses [slew_misses]
  dict for {pin slew} $misses {
    puts [format "slew: %s %.1f ps" $pin $slew]
  }
  puts "slew: [dict size $misses] pins over the goal at SS or FF"
  return $misses
}

# Mends the nets of the pins over the goal and returns the instances that are resized or added
proc mend_slew {round} {
  global hold_goal setup_floor slew_actions
  set moved {}
  set index [llength $slew_actions]
  foreach net [miss_nets [corner_misses]] {
    set done [mend_slew_net $net $index $hold_goal $setup_floor]
    if {![llength $done]} {
      puts "slew: [$net getName] not mended: a clock net, no driving cell, or no size and too few loads to split"
      lappend slew_actions "round $round: [$net getName] not mended (clock, no driving cell, or no size and too few loads)"
      continue
    }
    lassign $done action inst
    puts "slew: $action"
    lappend slew_actions "round $round: $action"
    lappend moved $inst
    incr index
  }
  return $moved
}
set slew_actions {}
set moved [mend_slew 1]

# DELAY CELLS
# At the pin, so that no other path from the same driver is slowed: HB1 first, then the next size
# while hold is under the margin with 3 ps to spare and setup at SS keeps 10 ps over its margin.
set added {}
set changed {}
set index 0
dict for {pin_name slack} $endpoints {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    error "hold: endpoint $pin_name not found"
  }
  set iterm [sta::sta_to_db_pin $pins]
  set net [$iterm getNet]
  set name hold_fix_$index
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [$net getName] -load_pins [list $pin_name] \
    -buffer_name $name -net_name ${name}_net -location [iterm_xy $iterm]
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  if {[$cell getName] ne $name} {
    $cell rename $name
  }
  lappend added $cell
  lappend changed $net [$iterm getNet]
  update_arrivals
  set kept HB1xp67
  foreach size {HB2xp67 HB3xp67 HB4xp67} {
    if {[get_property [get_pins $pin_name] slack_min] >= $hold_goal} break
    $cell swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    update_arrivals
    if {[get_property [get_pins $pin_name] slack_max] < $setup_floor} {
      $cell swapMaster [$db findMaster ${kept}_ASAP7_75t_L]
      update_arrivals
      break
    }
    set kept $size
  }
  puts [format "hold: %s behind %s (%s), was %.2f ps, now hold %.1f ps and setup %.1f ps in this session" $pin_name \
          $name $kept $slack [get_property [get_pins $pin_name] slack_min] [get_property [get_pins $pin_name] slack_max]]
  incr index
}

# PLACEMENT AND ROUTE
# Every other cell is locked, so that only the new and resized cells move onto free sites. The nets of those cells
# lose their wires before the global route, which plans only nets without wires, and the detailed router routes them
# among the kept wires of the rest. A pin without an access point takes its cell's nets' wires too and the route
# repeats.
proc place_and_route {movable changed round} {
  global block flow_out
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $movable {
    lappend changed {*}[inst_nets $inst]
  }
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2 0.65
  set_global_routing_layer_adjustment M3 0.50
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -congestion_iterations 100 -verbose
  set drc_report $flow_out/reports/hold_fix_drc_$round.rpt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1} message]} break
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
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "hold: no access point at $pin, wires of [$inst getName] removed, route $attempt repeated"
  }
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  if {$violations} {
    error "round $round: $violations router violations left"
  }
  set open_nets [unrouted_nets]
  if {[llength $open_nets]} {
    error "[llength $open_nets] nets left unrouted: [lrange $open_nets 0 9]"
  }
  puts "round $round: [llength $movable] cells placed, their nets routed, no router violation"
}

# WRITE, THEN EXTRACT
# The database is written before the stage extracts its own wires, because extraction drops the router's patches: a
# database written after it (make-8) broke V1 enclosure and M2 and M3 corner spacing about 34,500 times in the GDS. So the
# mending is one round, and the extraction after it only reports what is left over the goal, for sign-off to judge.
set hold_cells [llength $added]
set routed 0
if {[llength $moved] || [llength $added]} {
  place_and_route [concat $moved $added] $changed 1
  set routed 1
}
write_db $hold_output
if {$routed} {
  annotate_parasitics $flow_out/hold_fix.spef
}
set left [slew_misses]

set report [open $flow_out/reports/hold_fix.txt w]
puts $report "hold_endpoints [dict size $endpoints]"
puts $report "hold_cells $hold_cells"
puts $report "routed [expr {$routed ? "yes" : "no"}]"
puts $report "slew_mends [llength $slew_actions]"
foreach action $slew_actions {
  puts $report "slew_mend $action"
}
puts $report "slew_judged_on [expr {$routed ? "this stage's extraction" : "the swap stage's extraction"}]"
puts $report "slew_over_goal [dict size $left]"
dict for {pin slew} $left {
  puts $report [format "slew_left %s %.1f" $pin $slew]
}
close $report
puts "hold and slew: $hold_cells delay cells, [llength $slew_actions] slew mends, [dict size $left] pins left over the goal"
