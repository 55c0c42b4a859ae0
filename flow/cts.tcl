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

# CLOCK GATE SPLIT
# A gate that drives many registers would get a subtree of its own below it, deeper than the free branches,
# and the tree builder then delays every other branch to match. Each gate is cloned instead, one copy for
# each group of at most 12 registers within 30 um, so that every copy serves as a leaf of the main tree.
# Sinks are halved along the longer side of their box until each group holds at most LIMIT sinks and spans at
# most EXTENT um either way.
proc split_sinks {sinks limit {extent 1e9}} {
  set points [lmap iterm $sinks {list $iterm {*}[iterm_xy $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && max($dx, $dy) <= $extent)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
                 [split_sinks [lrange $sorted $half end] $limit $extent]]
}

# Copies with 7 to 12 registers were ICGx3 before, and their clock pins reached 60 to 71 ps at TT once routed
# (run route-2), over the 60 ps limit. The larger gates differ only in their output stage and add 0.03 um2.
proc gate_master {count} {
  if {$count <= 6} {
    return ICGx3_ASAP7_75t_L
  }
  return ICGx5_ASAP7_75t_L
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks 12 30.0]
  $gate swapMaster [$db findMaster [gate_master [llength [lindex $groups 0]]]]
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_[incr clones]"
    set clone [odb::dbInst_create $block [$db findMaster [gate_master [llength $group]]] $name]
    lassign [centroid $group] x y
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    move_sinks $group $net
  }
}
puts "clock gates: [llength $gates] in the netlist, $clones copies added"

# ROOT BUFFERS
# Each clock port drives one strong buffer beside its pin, and that buffer drives the trunk. Left to the tree
# builder, the outside driver charges the whole wire to the middle of the block, 90 ps on core_clk at SS.
set clock_nets {}
foreach port {core_clk link_clk fm_clk apb_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  move_sinks [lmap iterm [$port_net getITerms] {set iterm}] $root_net
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_xy [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_root_$port]
  lassign [clear_of_macros {*}$pin_xy] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root_net
  lappend clock_nets ${port}_root
  dict set root_places $buffer [$buffer getLocation]
}

# TABLE BUS TREE
# The fm_clk registers stand in two long bands, stage 1 in a column inside the west wall and stage 2 spread east
# of the middle. The tree builder served the column with leaf nets 170 um long (174 ps in one leaf at SS), so
# this tree is built here: a leaf buffer for each group of at most 12 registers within 25 um, so that a leaf
# serves a short stretch of a column (leaves of 20 registers reached 129 ps of slew at TT, run route-2), a region
# buffer for each group of at most 6 leaves, and the root buffer driving the regions.
set fm_net [$block findNet fm_clk_root]
set fm_sinks [lmap iterm [$fm_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
set leaf_inputs {}
set index 0
foreach cluster [split_sinks $fm_sinks 12 25.0] {
  move_sinks $cluster [add_clock_buffer fm_clk_leaf_$index BUFx12_ASAP7_75t_SL [centroid $cluster] $fm_net]
  lappend leaf_inputs [[$block findInst fm_clk_leaf_$index] findITerm A]
  incr index
}
# Each region buffer is fed by a trunk of its own, with a repeater at least every 60 um from the root buffer.
# Driven straight from one root net across the die, the far regions landed 250 ps after the near ones at SS,
# and the delay chains that balanced them there left 125 ps of fm_clk skew at FF.
set fm_regions {}
set index 0
lassign [iterm_xy [[$block findInst clock_root_fm_clk] findITerm Y]] root_x root_y
foreach region [split_sinks $leaf_inputs 6] {
  lassign [centroid $region] region_x region_y
  set stages [expr {int(ceil((abs($region_x - $root_x) + abs($region_y - $root_y)) / 60.0))}]
  set feed $fm_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set point [list [expr {$root_x + ($region_x - $root_x) * $share}] [expr {$root_y + ($region_y - $root_y) * $share}]]
    set feed [add_clock_buffer fm_clk_region_${index}_trunk_$stage BUFx16f_ASAP7_75t_SL $point $feed]
  }
  set region_net [add_clock_buffer fm_clk_region_$index BUFx24_ASAP7_75t_SL [centroid $region] $feed]
  move_sinks $region $region_net
  lappend fm_regions [list [$block findInst fm_clk_region_$index] $region_net]
  incr index
}
set clock_nets [lsearch -all -inline -not $clock_nets fm_clk_root]

# TREES
# One tree below each root buffer, in SLVT buffers, which take about 35 ps off the core_clk tree at SS for a
# fraction of a percent of the cells. The builder puts the clock gates on a branch of their own and starts it
# earlier by the gates' delay. The gates' outputs are left unbuffered, since each copy drives at most 16
# registers that lie close together. Leaf clusters hold up to 30 sinks within 40 um (with 40 within 60 um, a leaf
# of 8 sinks reached 93 ps of slew at TT, run route-2), and trunk buffers stand up to 100 um apart.
clock_tree_synthesis -clk_nets $clock_nets -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 -distance_between_buffers 100 \
  -macro_clustering_size 40 -macro_clustering_max_diameter 60 -apply_ndr none

# The tree builder moves the driver of each root net to the middle of its tree, so the root buffers go back to
# their pins.
dict for {buffer place} $root_places {
  $buffer setLocation {*}$place
}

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

# TABLE BUS BALANCE
# The regions near the pin land first. Each region gets a chain of delay buffers ahead of it, one for every
# 25 ps that it lands ahead of the latest region.
set region_arrivals {}
foreach region $fm_regions {
  lassign $region buffer net
  lappend region_arrivals [mean [lmap iterm [branch_sinks $net] {nominal_arrival [sta_pin $iterm]}]]
}
set latest [tcl::mathfunc::max {*}$region_arrivals]
foreach region $fm_regions arrival $region_arrivals {
  lassign $region buffer net
  set input [$buffer findITerm A]
  set feed [$input getNet]
  for {set stage 0} {$stage < round(($latest - $arrival) / 25.0)} {incr stage} {
    set feed [add_clock_buffer [$buffer getName]_delay_$stage BUFx8_ASAP7_75t_SL [iterm_xy $input] $feed]
  }
  $input disconnect
  $input connect $feed
}
estimate_parasitics -placement
update_arrivals

# LEAVES OF THE REGISTER TREE
set leaves {}
foreach entry [tree_nets core_clk] {
  if {[lindex $entry 2]} {
    lappend leaves $entry
  }
}

set grouped_srams {}
foreach iterm $sram_pins {
  set group [offset_group "[[$iterm getInst] getName]/clk" $skew_plan]
  dict lappend grouped_srams [expr {$group eq "" ? "common" : $group}] $iterm
}
update_arrivals
set common [common_arrival]
puts [format "common core_clk arrival after the tree: %.1f ps" $common]

# SRAM BRANCHES
# Each SRAM clock pin gets a branch of its own from the root net, a chain of buffers laid evenly from the root
# buffer to the pin. The reorder SRAMs aim at the common arrival, the others at their group's offset from it. Its length is first guessed at 35 ps a stage, then set again from the measured arrival,
# and the last buffer's size trims the rest. The branches leave the register tree untouched.
proc build_branch {name stages from to net} {
  lassign $from x1 y1
  lassign $to x2 y2
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {$stages == 1 ? 1.0 : double($stage) / ($stages - 1)}]
    set point [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
    set net [add_clock_buffer ${name}_$stage BUFx8_ASAP7_75t_SL $point $net]
    [[ord::get_db_block] findInst ${name}_$stage] setPlacementStatus PLACED
  }
  return $net
}

proc remove_branch {name iterm} {
  set block [ord::get_db_block]
  $iterm disconnect
  for {set stage 0} {[set inst [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set root_net [$block findNet core_clk_root]
set root_xy [iterm_xy [[$block findInst clock_root_core_clk] findITerm Y]]
set root_arrival [nominal_arrival [sta_pin [[$block findInst clock_root_core_clk] findITerm Y]]]
set branches {}
foreach group {rb_sram lb_sram common} {
  if {![dict exists $grouped_srams $group]} {
    error "no SRAM clock pin for $group"
  }
  set target [expr {$group eq "common" ? $common : $common + [dict get $skew_plan $group offset]}]
  set index 0
  foreach iterm [dict get $grouped_srams $group] {
    set stages [expr {max(1, round(($target - $root_arrival) / 35.0))}]
    lappend branches [list clk_${group}_$index $iterm $target $stages]
    $iterm connect [build_branch clk_${group}_$index $stages $root_xy [iterm_xy $iterm] $root_net]
    incr index
  }
}
estimate_parasitics -placement
update_arrivals
set next {}
foreach branch $branches {
  lassign $branch name iterm target stages
  set per_stage [expr {([mean_arrival [list $iterm]] - $root_arrival) / $stages}]
  set stages [expr {max(1, round(($target - $root_arrival) / $per_stage))}]
  remove_branch $name $iterm
  $iterm connect [build_branch $name $stages $root_xy [iterm_xy $iterm] $root_net]
  lappend next [list $name $iterm $target $stages]
}
set branches $next
estimate_parasitics -placement
update_arrivals
set tap_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
foreach branch $branches {
  lassign $branch name iterm target stages
  set error [expr {[mean_arrival [list $iterm]] - $target}]
  set size 2
  if {$error > 5.0} {
    set size [expr {$error > 12.0 ? 4 : 3}]
  } elseif {$error < -5.0} {
    set size [expr {$error < -12.0 ? 0 : 1}]
  }
  [$block findInst ${name}_[expr {$stages - 1}]] swapMaster [$db findMaster [lindex $tap_sizes $size]]
}
estimate_parasitics -placement
update_arrivals
foreach branch $branches {
  lassign $branch name iterm target stages
  puts [format "%s: %d stages, %.1f ps against %.1f" [[$iterm getInst] getName] $stages [mean_arrival [list $iterm]] $target]
}

# LATE LEAVES FOR THE RECONSTRUCTION LOOP
# The loop registers of each leaf move behind chains of their own, at most 6 registers a chain, since a weak buffer
# with 10 registers reached 64 ps of slew at TT (run route-2). The plan bounds every pin, and the leaves that feed
# the chains spread over the whole register skew, so each chain is trimmed on its own: its last buffer is resized,
# a stage is added where its registers land early, and a chain whose registers land late even with the strongest
# buffer moves up to the net that feeds its leaf buffer, one stage earlier.
set recon_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set recon_window 4.0

proc build_recon_chain {chain} {
  global recon_sizes
  set block [ord::get_db_block]
  set index [dict get $chain index]
  set members [dict get $chain members]
  foreach iterm $members {
    $iterm disconnect
  }
  for {set stage 0} {[set inst [$block findInst clk_recon_loop_${index}_$stage]] ne "NULL"} {incr stage} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set feed [dict get $chain [expr {[dict get $chain level] ? "parent" : "leaf"}]]
  set stages [dict get $chain stages]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set master [expr {$stage < $stages - 1 ? "BUFx4_ASAP7_75t_L" : [lindex $recon_sizes [dict get $chain size]]}]
    set feed [add_clock_buffer clk_recon_loop_${index}_$stage $master [centroid $members] $feed]
  }
  foreach iterm $members {
    $iterm connect $feed
  }
}

# Arrivals of a chain's registers less the target, lowest, highest and their middle
proc recon_error {chain target} {
  set values [lmap iterm [dict get $chain members] {expr {[nominal_arrival [sta_pin $iterm]] - $target}}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {($low + $high) / 2.0}]]
}

set recon_chains {}
set index 0
foreach entry $leaves {
  lassign $entry net driver
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[offset_group $name $skew_plan] eq "recon_loop"} {
      lappend members $iterm
    }
  }
  if {![llength $members]} continue
  # A leaf behind a clock gate keeps its chains below the gate.
  set parent ""
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  foreach group [split_sinks $members 6] {
    set chain [dict create index $index members $group leaf $net parent $parent level 0 stages 1 size 0 \
                 direction 0 done 0 previous {} previous_error 0.0]
    build_recon_chain $chain
    lappend recon_chains $chain
    incr index
  }
}
if {![llength $recon_chains]} {
  error "offset group recon_loop matches no register"
}

# Each round moves every chain outside the window one step, late chains towards stronger or fewer stages and early
# ones the other way. A chain that crosses the target keeps the better of its last two settings.
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  update_arrivals
  set recon_target [expr {[common_arrival] + [dict get $skew_plan recon_loop offset]}]
  set moved 0
  set next {}
  foreach chain $recon_chains {
    lassign [recon_error $chain $recon_target] low high middle
    set direction [expr {$middle > $recon_window ? 1 : ($middle < -$recon_window ? -1 : 0)}]
    if {[dict get $chain done] || $direction == 0} {
      lappend next $chain
      continue
    }
    if {[dict get $chain direction] == -$direction} {
      if {abs($middle) > abs([dict get $chain previous_error])} {
        set chain [dict merge $chain [dict get $chain previous]]
        build_recon_chain $chain
        incr moved
      }
      dict set chain done 1
      lappend next $chain
      continue
    }
    set setting [dict filter $chain key level stages size]
    set level [dict get $chain level]
    set stages [dict get $chain stages]
    set size [dict get $chain size]
    set last [expr {[llength $recon_sizes] - 1}]
    if {$direction > 0} {
      if {$size < $last} {
        incr size
      } elseif {$stages > 1} {
        incr stages -1
        set size 0
      } elseif {$level == 0 && [dict get $chain parent] ne ""} {
        set level 1
        set size 0
      } else {
        dict set chain done 1
        lappend next $chain
        continue
      }
    } else {
      if {$size > 0} {
        incr size -1
      } elseif {$stages < 3} {
        incr stages
        set size $last
      } else {
        dict set chain done 1
        lappend next $chain
        continue
      }
    }
    dict set chain previous $setting
    dict set chain previous_error $middle
    dict set chain direction $direction
    dict set chain level $level
    dict set chain stages $stages
    dict set chain size $size
    build_recon_chain $chain
    lappend next $chain
    incr moved
  }
  set recon_chains $next
  puts "recon_loop trim, round $round: $moved chains changed"
  if {!$moved} break
}
estimate_parasitics -placement
update_arrivals
set recon_target [expr {[common_arrival] + [dict get $skew_plan recon_loop offset]}]
set recon_pins {}
set recon_low 1e9
set recon_high -1e9
foreach chain $recon_chains {
  lappend recon_pins {*}[dict get $chain members]
  lassign [recon_error $chain $recon_target] low high
  set recon_low [expr {min($recon_low, $low)}]
  set recon_high [expr {max($recon_high, $high)}]
  puts [format "clk_recon_loop_%d: level %d, %d stages, %s, %d registers, %+.1f to %+.1f ps from target" \
          [dict get $chain index] [dict get $chain level] [dict get $chain stages] \
          [lindex $recon_sizes [dict get $chain size]] [llength [dict get $chain members]] $low $high]
}
puts [format "recon_loop: %d chains, %d registers, %.1f ps against %.1f, pins %+.1f to %+.1f ps from it" \
        [llength $recon_chains] [llength $recon_pins] [mean_arrival $recon_pins] $recon_target $recon_low $recon_high]

# PLACEMENT OF THE TREE
# Tree buffers, resized gates and dummy loads land in the densest bands, next to the walls, and the stock search
# window (27 um) left some of them unplaced.
detailed_placement -max_displacement {2000 400}
global_connect
estimate_parasitics -placement

write_db $flow_out/4_0_tree.odb

# SCAN ORDER
# The chains are ordered again against the tree's leaves and arrivals (scan_order.tcl), before hold repair.
update_arrivals
source [file join [file dirname [info script]] scan_order.tcl]
scan_order::restitch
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
# Hold is mended with the HB delay cells, which the platform bars together with the other weak cells.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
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
    set late {}
    set nominal {}
    foreach pin [clock_sinks $clock] {
      lassign [clock_arrival $pin $corner] first last
      if {$last eq ""} continue
      lappend late $last
      if {[offset_group [get_full_name $pin] $skew_plan] eq ""} {
        lappend nominal [expr {($first + $last) / 2.0}]
      }
    }
    puts $report [format "insertion_%s_%s_ps %.1f" $clock $corner [tcl::mathfunc::max {*}$late]]
    puts $report [format "skew_%s_%s_ps %.1f" $clock $corner [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}]]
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

write_db $flow_out/4_1_cts.odb.part
file rename -force $flow_out/4_1_cts.odb.part $flow_out/4_1_cts.odb
