set ::clock_tree_built 1
set stage_input $::env(FLOW_OUT)/5_3_eco.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] skew_plan.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
annotate_parasitics $flow_out/5_4_fix_before.spef
stage_report eco_fix_before

# CELLS BEFORE THE ROUND
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set edited_nets {}

# CLOCK-PIN SLEW
# The leaves that the first round split and that still miss are split again, and keep their own half close.
mend_clock_slew $flow_out/reports/eco_clock_after.txt 1

# HOLD BUFFERS ON SETUP PATHS
# The first round's hold repair put an HB4 (175 ps at SS) on a dequantizer output that also feeds the transform's
# setup paths, which then missed by 40.9 ps (run eco-2). Each hold buffer on a failing setup path is removed, and
# each register input that then misses hold gets a delay cell of its own at the pin: HB1 first, then the next size
# while hold misses its 5 ps margin and setup stays met. insert_buffer renames what it creates, so the cell is
# found as the new driver of the pin, and remove_buffers is never given a name that might match nothing.
update_arrivals
set suspects {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
    if {[string match hold* [$inst getName]]} {
      dict set suspects [$inst getName] 1
    }
  }
}
puts "hold buffers on failing setup paths: [dict keys $suspects]"
if {[dict size $suspects]} {
  foreach name [dict keys $suspects] {
    if {[$block findInst $name] eq "NULL"} {
      error "hold buffer $name not found"
    }
  }
  remove_buffers {*}[dict keys $suspects]
  update_arrivals
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
}
update_arrivals
# Endpoints are collected by name first, because each insertion invalidates the timer's paths.
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 5] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set fixes 0
foreach pin_name $endpoints {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set location [[$iterm getInst] getLocation]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
    -buffer_name holdfix_$fixes -net_name holdfix_${fixes}_net -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  if {[[$cell getMaster] getName] ne "HB1xp67_ASAP7_75t_L"} {
    error "hold fix: no delay cell found ahead of $pin_name"
  }
  update_arrivals
  set kept HB1xp67
  foreach size {HB2xp67 HB3xp67 HB4xp67} {
    if {[get_property [get_pins $pin_name] slack_min] >= 5.0} break
    $cell swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    update_arrivals
    if {[get_property [get_pins $pin_name] slack_max] < 0} {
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
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# GLOBAL ROUTE
# The router's incremental mode stopped here on the first round's routed database (GRT-0703, a pin without a
# segment after a buffer was removed), so the round is routed again in full with the route stage's settings, and
# the detailed route starts from these guides.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 100 -congestion_report_file $flow_out/reports/congestion_eco_fix.rpt -verbose
write_db $flow_out/5_4_fix_placed.odb
