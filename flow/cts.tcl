set stage_input $::env(FLOW_OUT)/3_2_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] skew_plan.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, a weak layer. The tree is routed on M4 to M7 with double width
# and spacing, so M5 is the fairer estimate and keeps the tree from being over-buffered.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement


proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A point moved out of any macro and its 2 um halo, towards the nearest free edge, and into the core
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[microns [$box xMin]] - 3.0}]
    set y1 [expr {[microns [$box yMin]] - 3.0}]
    set x2 [expr {[microns [$box xMax]] + 3.0}]
    set y2 [expr {[microns [$box yMax]] + 3.0}]
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance mx my
      if {$mx > [microns [$core xMin]] && $mx < [microns [$core xMax]] &&
          $my > [microns [$core yMin]] && $my < [microns [$core yMax]]} {
        set x $mx
        set y $my
        break
      }
    }
  }
  set x [expr {min(max($x, [microns [$core xMin]] + 1.0), [microns [$core xMax]] - 3.0)}]
  set y [expr {min(max($y, [microns [$core yMin]] + 1.0), [microns [$core yMax]] - 1.0)}]
  return [list $x $y]
}

# A clock buffer placed at a point and driven from a net; returns its output net, named as the buffer
proc add_clock_buffer {name master point net} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [clear_of_macros {*}$point] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $out
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc nominal_arrival {pin} {
  return [mean [clock_arrival $pin slow]]
}

proc cell_count_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  return [list $count $area]
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers. They are
# hung on the register tree, or on early taps for the offset groups, once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# TREES
# The builder starts at each clock port and gives every clock gate a tree of its own, balanced against the
# ungated registers. Buffers stand at most 100 um apart and leaf clusters hold up to 30 sinks within 60 um.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
  -balance_levels -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

update_arrivals

# TREE NETS
# Every net of a clock's tree with its driver, whether it drives registers and whether a clock gate is above it
proc tree_nets {clock} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [list [[$block findBTerm $clock] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[string match ICG* $master]} {
        set next [list [[$inst findITerm GCLK] getNet] 1]
      } else {
        set leaf 1
        continue
      }
      if {[lindex $next 0] ne "NULL"} {
        lappend queue $next
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [list $net $driver $leaf $gated]
    }
  }
  return $found
}

proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set next [[$inst findITerm GCLK] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    if {$next ne "NULL"} {
      lappend sinks {*}[branch_sinks $next]
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  return [mean [lmap iterm $iterms {nominal_arrival [sta_pin $iterm]}]]
}

# Ungated tree nets of a clock with the place of their driver and the arrival there
proc feeds {clock} {
  set found {}
  foreach entry [tree_nets $clock] {
    lassign $entry net driver leaf gated
    if {!$gated} {
      lappend found [list $net {*}[iterm_xy $driver] [nominal_arrival [sta_pin $driver]]]
    }
  }
  return $found
}

# The feed whose arrival, plus the wire to a point and a delay, comes nearest to a target
proc best_feed {feeds point delay target} {
  global wire_delay
  set best ""
  foreach feed $feeds {
    lassign $feed net x y arrival
    set estimate [expr {$arrival + $wire_delay * (abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) + $delay}]
    if {$best eq "" || abs($estimate - $target) < [lindex $best 1]} {
      set best [list $net [expr {abs($estimate - $target)}] $estimate]
    }
  }
  return $best
}

# Hangs each input on the feed that brings the mean arrival of its pins nearest to their target. The delay is
# the rest of the path beyond the feed, first a guess and then what was measured, and the choice is repeated
# until no input changes feed. Each entry is {pins input clock target delay}; the input is a clock gate's pin,
# or the input of a tap buffer ahead of an SRAM. The feeds of each clock are listed before the inputs join the
# tree, so that no input can be hung behind itself.
proc hang_on_feeds {entries feeds} {
  global wire_delay
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    set next {}
    foreach entry $entries {
      lassign $entry pins input clock target delay
      if {$pass > 0} {
        set arrival [mean_arrival $pins]
        if {abs($arrival - $target) <= 5.0} {
          lappend next $entry
          continue
        }
        set driver [[$input getNet] getFirstOutput]
        lassign [iterm_xy $driver] x y
        lassign [iterm_xy $input] px py
        set delay [expr {$arrival - [nominal_arrival [sta_pin $driver]] - $wire_delay * (abs($x - $px) + abs($y - $py))}]
      }
      set net [lindex [best_feed [dict get $feeds $clock] [iterm_xy $input] $delay $target] 0]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        incr moved
      }
      lappend next [list $pins $input $clock $target $delay]
    }
    set entries $next
    estimate_parasitics -placement
    update_arrivals
    if {!$moved} break
  }
}

# Mean arrival of the core_clk registers outside the offset groups, at the slow corner
proc common_arrival {} {
  global skew_plan
  set values {}
  foreach pin [clock_sinks core_clk] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[offset_group [get_full_name $pin] $skew_plan] ne ""} continue
    lappend values [nominal_arrival $pin]
  }
  return [mean $values]
}

# REORDER SRAMS ON THE REGISTER TREE
# Each reorder SRAM clock pin joins the leaf net whose driver is nearest, so it keeps the registers' arrival.
set leaves {}
set free_leaves {}
foreach entry [tree_nets core_clk] {
  lassign $entry net driver leaf gated
  if {$leaf} {
    lappend leaves $entry
    if {!$gated} {
      lappend free_leaves $entry
    }
  }
}

proc nearest {entries point} {
  set best ""
  set best_distance 1e9
  foreach entry $entries {
    lassign [iterm_xy [lindex $entry 1]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

set grouped_srams {}
foreach iterm $sram_pins {
  set name "[[$iterm getInst] getName]/clk"
  set group [offset_group $name $skew_plan]
  if {$group ne ""} {
    dict lappend grouped_srams $group $iterm
    continue
  }
  $iterm connect [lindex [nearest $free_leaves [iterm_xy $iterm]] 0]
}
estimate_parasitics -placement
update_arrivals
set common [common_arrival]
puts [format "common core_clk arrival after the tree: %.1f ps" $common]

# EARLY TAPS FOR THE SRAM GROUPS
# Each grouped SRAM clock pin gets a buffer of its own beside the pin, hung on the ungated core_clk net that
# brings the pin nearest to its group's target.
set wire_delay 0.12
set tap_feeds [dict create core_clk [feeds core_clk]]
set entries {}
foreach group {rb_sram lb_sram} {
  if {![dict exists $grouped_srams $group]} {
    error "offset group $group matches no SRAM clock pin"
  }
  set target [expr {$common + [dict get $skew_plan $group offset]}]
  set index 0
  foreach iterm [dict get $grouped_srams $group] {
    set tap_net [add_clock_buffer clk_${group}_$index BUFx4_ASAP7_75t_L [iterm_xy $iterm] [[$block findBTerm core_clk] getNet]]
    set tap [$block findInst clk_${group}_$index]
    $tap setPlacementStatus PLACED
    $iterm connect $tap_net
    lappend entries [list [list $iterm] [$tap findITerm A] core_clk $target 20.0]
    incr index
  }
}
hang_on_feeds $entries $tap_feeds
foreach entry $entries {
  lassign $entry pins input clock target
  puts [format "%s: fed from %s, %.1f ps against %.1f" [[[lindex $pins 0] getInst] getName] [[$input getNet] getName] \
          [mean_arrival $pins] $target]
}

# LATE LEAVES FOR THE RECONSTRUCTION LOOP
# The loop registers on each leaf net move behind a buffer of their own. The weakest buffer comes first, and a
# leaf whose registers then land late is given a stronger one.
set recon_target [expr {$common + [dict get $skew_plan recon_loop offset]}]
set recon_leaves {}
set index 0
foreach entry $leaves {
  set net [lindex $entry 0]
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[offset_group $name $skew_plan] eq "recon_loop"} {
      lappend members $iterm
    }
  }
  if {![llength $members]} continue
  set name clk_recon_loop_$index
  move_sinks $members [add_clock_buffer $name BUFx2_ASAP7_75t_L [centroid $members] $net]
  [$block findInst $name] setPlacementStatus PLACED
  lappend recon_leaves [list [$block findInst $name] $members]
  incr index
}
if {![llength $recon_leaves]} {
  error "offset group recon_loop matches no register"
}
foreach master {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
  estimate_parasitics -placement
  update_arrivals
  set resized 0
  foreach leaf $recon_leaves {
    lassign $leaf buffer members
    if {[mean_arrival $members] > $recon_target + 5.0} {
      $buffer swapMaster [$db findMaster $master]
      incr resized
    }
  }
  if {!$resized} break
}
estimate_parasitics -placement
update_arrivals
set recon_pins {}
foreach leaf $recon_leaves {
  lappend recon_pins {*}[lindex $leaf 1]
}
puts [format "recon_loop: %d leaves, %d registers, %.1f ps against %.1f" [llength $recon_leaves] [llength $recon_pins] \
        [mean_arrival $recon_pins] $recon_target]

# PLACEMENT OF THE TREE
# Tree buffers, resized gates and dummy loads land in the densest bands, next to the walls, and the stock search
# window (27 um) left some of them unplaced.
detailed_placement -max_displacement {2000 400}
global_connect
estimate_parasitics -placement

# PORT BUDGETS AGAINST THE BUILT TREE
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired with a margin for the SRAM outputs and short scan segments at the fast corner, which the
# early SRAM clocks put at risk, and for the difference between estimated and extracted wires.
repair_design
repair_timing -setup -repair_tns 100
set before_hold [cell_count_area]
repair_timing -hold -hold_margin 15
set after_hold [cell_count_area]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CLOCK WIRE RULE
create_ndr -name clock_double -width {M4:M7 *2} -spacing {M4:M7 *2}
assign_ndr -ndr clock_double -all_clocks

# REPORTS
update_arrivals
set report [open $flow_out/reports/cts.txt w]
set common [common_arrival]
puts $report [format "common_arrival_slow_ps %.1f" $common]
foreach clock {core_clk link_clk fm_clk apb_clk} {
  foreach corner {slow fast} {
    set early {}
    set late {}
    foreach pin [clock_sinks $clock] {
      if {[offset_group [get_full_name $pin] $skew_plan] ne ""} continue
      lassign [clock_arrival $pin $corner] first last
      if {$last eq ""} continue
      lappend early $first
      lappend late $last
    }
    puts $report [format "insertion_%s_%s_ps %.1f" $clock $corner [tcl::mathfunc::max {*}$late]]
    puts $report [format "skew_%s_%s_ps %.1f" $clock $corner [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
  }
}
foreach corner {slow fast} {
  set common_values {}
  set group_values {}
  foreach pin [clock_sinks core_clk] {
    set value [mean [clock_arrival $pin $corner]]
    set group [offset_group [get_full_name $pin] $skew_plan]
    if {$group eq ""} {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend common_values $value
      }
    } else {
      dict lappend group_values $group $value
    }
  }
  set reference [mean $common_values]
  puts $report [format "common_arrival_%s_ps %.1f" $corner $reference]
  dict for {group values} $group_values {
    puts $report [format "group_%s_%s_offset_ps %.1f mean, %.1f to %.1f, %d pins" $group $corner \
      [expr {[mean $values] - $reference}] [expr {[tcl::mathfunc::min {*}$values] - $reference}] \
      [expr {[tcl::mathfunc::max {*}$values] - $reference}] [llength $values]]
  }
}
puts $report [format "hold_buffers %d" [expr {[lindex $after_hold 0] - [lindex $before_hold 0]}]]
puts $report [format "hold_buffer_area_um2 %.1f" [expr {[lindex $after_hold 1] - [lindex $before_hold 1]}]]
puts $report [format "cell_area_um2 %.1f" [lindex $after_hold 1]]
close $report
puts [exec cat $flow_out/reports/cts.txt]
stage_report cts_timing
set stage_name cts
source [file join [file dirname [info script]] timing_report.tcl]

write_db $flow_out/4_1_cts.odb
