set ::clock_tree_built 1
# Delay cells at the register inputs that the swap stage's one-corner sessions leave under the hold margin at FF, on
# the routed and swapped database, and a route of only the nets they change. The swap stage mends hold by flavour
# alone, and on make-6 its margin round found nothing more to swap at two endpoints 0.94 ps short.
set stage_input $::env(FLOW_OUT)/5_4_swap.odb
set hold_output $::env(HOLD_OUTPUT)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] margins.tcl]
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
if {![dict size $endpoints]} {
  set report [open $flow_out/reports/hold_fix.txt w]
  puts $report "hold_endpoints 0"
  puts $report "hold_cells 0"
  close $report
  write_db $hold_output
  exit
}

# DELAY CELLS
# At the pin, so that no other path from the same driver is slowed: HB1 first, then the next size
# while hold is under the margin with 3 ps to spare and setup at SS keeps 10 ps over its margin.
set hold_goal [expr {$hold_margin + 3.0}]
set setup_floor [expr {$setup_margin + 10.0}]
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

# PLACEMENT
# Every other cell is locked, so that only the delay cells move onto free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
# The changed nets lose their wires before the global route, which plans only nets without wires, and the detailed
# router routes them among the kept wires of the rest. A pin without an access point takes its cell's nets' wires too
# and the route repeats.
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 100 -verbose
set drc_report $flow_out/reports/hold_fix_drc.rpt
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
  error "hold: $violations router violations left"
}
set open_nets [unrouted_nets]
if {[llength $open_nets]} {
  error "[llength $open_nets] nets left unrouted: [lrange $open_nets 0 9]"
}
set report [open $flow_out/reports/hold_fix.txt w]
puts $report "hold_endpoints [dict size $endpoints]"
puts $report "hold_cells [llength $added]"
puts $report "router_violations $violations"
close $report
puts "hold: [llength $added] delay cells placed and routed, no router violation"
write_db $hold_output
