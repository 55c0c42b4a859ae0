set ::clock_tree_built 1
set stage_input $::env(FLOW_OUT)/5_2_route.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] skew_plan.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M7 -clock M4-M7
annotate_parasitics $flow_out/5_2_route.spef
stage_report eco_before

# CELLS BEFORE THE ROUND
# Each instance's master and place, so that new, resized and moved cells can be found afterwards. Nets whose pins
# change without a change of their cells are collected in edited_nets.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set edited_nets {}

source [file join [file dirname [info script]] eco_procs.tcl]

# CLOCK-PIN SLEW
mend_clock_slew $flow_out/reports/eco_clock_drivers.txt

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

# REPAIR
# The remaining slew, setup and hold violations are repaired on the extracted wires. Unchanged cells are locked
# around legalization so that only new and resized cells move.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# Hold is mended with the HB delay cells, which the platform bars together with the other weak cells.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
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

# TOUCHED NETS
# Nets on a new, resized or moved cell lose their wires and are routed again. Power nets keep theirs.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $edited_nets {
  if {![catch {$net getName} name]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $flow_out/reports/congestion_eco.rpt

write_db $flow_out/5_3_eco_placed.odb
