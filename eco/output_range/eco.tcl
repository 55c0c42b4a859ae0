set ::clock_tree_built 1
# The ECO's first part: edits, placement, clock, scan, repair and hold on release 1.1's final database. It writes the
# placed database and the list of nets whose pins changed, which eco_route.tcl routes.
# Environment: FLOW_OUT (the ECO's folder), ECO_BASE (release 1.1's final database, with its SPEF beside it),
# ECO_EDITS (written by eco/netlist_patch.py).
set stage_input $::env(ECO_BASE)
set eco_output $::env(FLOW_OUT)/5_3_eco_placed.odb
set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/load.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/skew_plan.tcl
source $flow_dir/clock_arrival.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/eco_procs.tcl
source $flow_dir/margins.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M7 -clock M4-M7
# Clock wires are estimated on M5, as in the base's global-route and route stages; the platform's figure (51 ohm/um)
# put 130 ps more on the register tree's estimate in make-6's ECO runs.
set_wire_rc -clock -layer M5
read_stage_parasitics [file rootname $stage_input].spef
stage_report output_range_before

# BASE HOLD
# Endpoints under the hold margin at FF with 2 ps to spare, read from the base's own extraction before any edit: on
# make-6's base one register input missed by 0.94 ps in sign-off and read -0.94 ps here. Each gets a delay cell in the
# hold fix below, since the swap stage's flavour swaps did not mend it.
set base_hold {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max [expr {$hold_margin + 2.0}]] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  dict set base_hold [get_full_name $pin] [get_property $path slack]
}
puts "base hold: [dict size $base_hold] endpoints under [expr {$hold_margin + 2.0}] ps at FF on the base's extraction"
dict for {pin slack} $base_hold {
  puts [format "base hold: %s %.2f ps" $pin $slack]
}

# Netlist names write brackets plainly, the database escapes them.
proc db_name {name} {
  return [regsub -all {[][]} $name {\\&}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list [db_name $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "net $name not found"
}

proc xy {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# BASE STATE
# Each base cell's master and place, and each signal net's pins, so that changes can be found afterwards
set base_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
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
set base_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_pins [$net getName] [net_pins $net]
  }
}
remove_fillers

# EDITS
# New registers become scan flops of the synthesized drive and flavour. Their clock and scan pins are joined below.
set new_cells {}
set registers {}
set equivalent_nets {}
set edits [split [string trim [exec cat $::env(ECO_EDITS)]] \n]
foreach line $edits {
  if {[string match "#*" $line]} continue
  set words [regexp -inline -all {\S+} $line]
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL"} {
        error "edits: no master [lindex $words 2]"
      }
      lappend new_cells [odb::dbInst_create $block $master [lindex $words 1]]
    }
    register {
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [lindex $words 2] -> drive flavour]} {
        error "edits: register [lindex $words 1] of type [lindex $words 2] has no scan twin here"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name [lindex $words 1]]]
      lappend new_cells $inst
      lappend registers $inst
    }
    connect {
      lassign [lrange $words 1 3] name pin net_name
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "edits: $name has no pin $pin"
      }
      $iterm connect [find_net $net_name]
    }
    disconnect {
      [[find_inst [lindex $words 1]] findITerm [lindex $words 2]] disconnect
    }
    remove {
      odb::dbInst_destroy [find_inst [lindex $words 1]]
    }
    equivalents {
      dict set equivalent_nets [db_name [lindex $words 1]] [lmap name [lrange $words 2 end] {find_net $name}]
    }
    default {
      error "edits: line not understood: $line"
    }
  }
}
puts "output range: [llength $new_cells] cells added, [llength $registers] of them registers"

# FIRST PLACES
# A new register starts among the base registers of its module (the lane's output registers, say). A new gate starts
# at the mean of what it drives: the base cells, and the new registers, that its outputs reach through other new gates.
# So the clamp stands beside its lane and the read path beside the register file. Detailed placement then spreads them
# onto free sites.
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
proc group_of {name} {
  return [regsub {\.[^.]*$} [regsub -all {\\} $name {}] {}]
}
set module_points {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  dict lappend module_points [group_of [$inst getName]] [xy $inst]
}
set places {}
foreach register $registers {
  set group [group_of [$register getName]]
  if {![dict exists $module_points $group]} {
    error "first places: no base register of [$register getName]'s module $group"
  }
  set points [dict get $module_points $group]
  dict set places [$register getName] [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
}
proc reached {inst} {
  global is_new registers
  set points {}
  set seen [list $inst]
  set front [list $inst]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set other [$load getInst]
          if {[lsearch -exact $seen $other] >= 0} continue
          lappend seen $other
          if {![dict exists $is_new [$other getName]]} {
            lappend points [xy $other]
          } elseif {[lsearch -exact $registers $other] >= 0} {
            lappend points [list register $other]
          } else {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return $points
}
foreach inst $new_cells {
  if {[lsearch -exact $registers $inst] >= 0} continue
  set xs {}
  set ys {}
  foreach point [reached $inst] {
    if {[lindex $point 0] eq "register"} {
      set point [dict get $places [[lindex $point 1] getName]]
    }
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  if {![llength $xs]} {
    error "first places: [$inst getName] drives nothing"
  }
  dict set places [$inst getName] [list [mean $xs] [mean $ys]]
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# BUFFER-TREE BRANCHES
# A new load on a base net that a buffer tree spreads (a reset, say) joins the branch whose driver stands nearest. A
# branch behind a hold delay cell is left out wherever another serves: in make-6's first ECO run the lane's new stage
# enables joined the output of the HB4 that pads the base's pix0_ready path for hold, 234 ps late at SS.
proc behind_delay {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match HB* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set rejoined 0
set undelayed 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || ![dict exists $equivalent_nets [$net getName]]} continue
    lassign [xy $inst] x y
    set members [concat [list $net] [dict get $equivalent_nets [$net getName]]]
    set prompt {}
    foreach member $members {
      if {![behind_delay $member]} {
        lappend prompt $member
      }
    }
    if {[llength $prompt]} {
      if {[behind_delay $net]} {
        incr undelayed
      }
      set members $prompt
    }
    set best $net
    set best_distance ""
    foreach member $members {
      set driver [$member getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [xy [$driver getInst]] dx dy
      set distance [expr {hypot($dx - $x, $dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rejoined
    }
  }
}
puts "output range: $rejoined new loads moved to a nearer branch of their buffer tree, $undelayed of them off a branch behind a delay cell"

# LEGAL PLACES
# Every base cell is locked, so that only new cells move onto free sites.
proc place_new_cells {} {
  global base_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
place_new_cells

# CLOCK
# A new register joins the core_clk leaf of a base register within 25 um that is clocked straight from the register
# tree (its leaf driven by a buffer, with no clock gate on the way) and outside the offset groups. Of those, the one
# whose slow-corner arrival lies nearest the common arrival is taken, so that the spread of the tree does not grow.
update_arrivals
set common [common_arrival]
set leaves {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set pin_name "[$inst getName]/CLK"
  if {[offset_group [regsub -all {\\} $pin_name {}] $skew_plan] ne ""} continue
  if {[catch {sink_arrival $clock_pin} arrival]} continue
  lappend leaves [list $inst [$clock_pin getNet] $arrival]
}
set leaf_report [open $flow_out/reports/output_range_leaves.txt w]
# Six new sinks at most on one leaf, so that no leaf's delay moves much
set leaf_loads {}
set leaf_registers {}
set clock_copy {}
puts $leaf_report [format "common core_clk arrival at SS %.1f ps" $common]
foreach register $registers {
  lassign [xy $register] x y
  set best ""
  foreach reach {25 50 100} {
    foreach leaf $leaves {
      lassign $leaf inst net arrival
      lassign [xy $inst] lx ly
      if {hypot($lx - $x, $ly - $y) > $reach} continue
      if {[dict exists $leaf_loads [$net getName]] && [dict get $leaf_loads [$net getName]] >= 6} continue
      if {$best eq "" || abs($arrival - $common) < abs([lindex $best 2] - $common)} {
        set best $leaf
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "clock: no register tree leaf within 100 um of [$register getName]"
  }
  lassign $best inst net arrival
  dict lappend leaf_registers [$net getName] $register
  dict incr leaf_loads [$net getName]
  puts $leaf_report [format "%s %s %.1f ps (beside %s)" [$register getName] [$net getName] $arrival [$inst getName]]
}

# The new registers of each chosen leaf hang on a copy of that leaf's buffer, driven from the same net and standing on
# the new register nearest their centre, as the base's own flow splits a leaf for clock slew. The base's leaf nets
# keep their sinks and wires: on make-6's eighth ECO run, where new registers joined them and they were routed again,
# clock-pin slew at SS rose by 20 to 64 ps on 19 leaves, and at TT 73 pins broke the 60 ps limit (100 ps at worst,
# against 59.2 ps on the base). The copy's size is the one whose sinks' slow-corner arrival on the placement estimates
# lies nearest that of the leaf's own sinks.
set clock_copies 0
dict for {leaf_name members} $leaf_registers {
  set leaf [$block findNet $leaf_name]
  set original [[$leaf getFirstOutput] getInst]
  set name eco_clock_$clock_copies
  set copy [odb::dbInst_create $block [$original getMaster] $name]
  set cx [mean [lmap member $members {lindex [xy $member] 0}]]
  set cy [mean [lmap member $members {lindex [xy $member] 1}]]
  set nearest [lindex [lsort -real -index 1 [lmap member $members {
    lassign [xy $member] mx my
    list $member [expr {hypot($mx - $cx, $my - $cy)}]}]] 0 0]
  $copy setLocation {*}[$nearest getLocation]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$original findITerm A] getNet]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  if {[$leaf getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$leaf getNonDefaultRule]
  }
  [$copy findITerm Y] connect $copy_net
  foreach member $members {
    [$member findITerm CLK] connect $copy_net
  }
  dict set is_new $name 1
  dict set clock_copy $name [list $copy $leaf $members]
  incr clock_copies
}
place_new_cells
estimate_parasitics -placement
update_arrivals
set sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set targets {}
set best {}
dict for {name entry} $clock_copy {
  lassign $entry copy leaf members
  dict set targets $name [mean [lmap iterm [net_sinks $leaf] {sink_arrival $iterm}]]
}
# Each size is tried on every copy at once, since the copies share no net but their parents'.
foreach size $sizes {
  dict for {name entry} $clock_copy {
    set copy [lindex $entry 0]
    set master [$db findMaster ${size}_[regsub {^.*_(ASAP7_75t_[A-Z]+)$} [[$copy getMaster] getName] {\1}]]
    if {$master eq "NULL"} {
      error "clock: no $size in the flavour of $name"
    }
    $copy swapMaster $master
  }
  estimate_parasitics -placement
  update_arrivals
  dict for {name entry} $clock_copy {
    lassign $entry copy leaf members
    set arrival [mean [lmap member $members {sink_arrival [$member findITerm CLK]}]]
    set target [dict get $targets $name]
    if {![dict exists $best $name] || abs($arrival - $target) < abs([lindex [dict get $best $name] 1] - $target)} {
      dict set best $name [list [$copy getMaster] $arrival]
    }
  }
}
dict for {name entry} $clock_copy {
  lassign $entry copy leaf members
  lassign [dict get $best $name] master arrival
  $copy swapMaster $master
  puts $leaf_report [format "%s %s on the net of %s, %d new registers, %.1f ps at SS against the leaf's %.1f ps, on estimates" \
                       $name [$master getName] [[[$leaf getFirstOutput] getInst] getName] [llength $members] $arrival \
                       [dict get $targets $name]]
}
estimate_parasitics -placement
update_arrivals
puts "clock: $clock_copies leaf copies for the new registers"
close $leaf_report

# SCAN
# Each group of new registers goes into a core_clk chain ahead of the base register nearest the group's centre that is
# outside the offset groups and whose scan input comes from another register's chain, nearest first.
set groups {}
foreach register $registers {
  dict lappend groups [group_of [$register getName]] $register
}
dict for {group members} $groups {
  set cx [mean [lmap member $members {lindex [xy $member] 0}]]
  set cy [mean [lmap member $members {lindex [xy $member] 1}]]
  set best ""
  foreach leaf $leaves {
    set inst [lindex $leaf 0]
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set source [[$scan_in getNet] getFirstOutput]
    if {$source eq "NULL"} continue
    if {![[[$source getInst] getMaster] isSequential] && ![string match {HB*} [[[$source getInst] getMaster] getName]] &&
        ![string match {BUF*} [[[$source getInst] getMaster] getName]]} continue
    lassign [xy $inst] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "scan: no chain link near group $group"
  }
  set next [lindex $best 0]
  set scan_net [[$next findITerm SI] getNet]
  set enable [[$next findITerm SE] getNet]
  lassign [xy [[$scan_net getFirstOutput] getInst]] px py
  set order {}
  set left $members
  while {[llength $left]} {
    set nearest [lindex [lsort -real -index 1 [lmap member $left {
      lassign [xy $member] mx my
      list $member [expr {hypot($mx - $px, $my - $py)}]}]] 0 0]
    lappend order $nearest
    lassign [xy $nearest] px py
    set left [lsearch -all -inline -not -exact $left $nearest]
  }
  [$next findITerm SI] disconnect
  foreach member $order {
    [$member findITerm SI] connect $scan_net
    [$member findITerm SE] connect $enable
    # The scan output is the register's own QN, whose net already carries its function: the next scan input joins it.
    set scan_net [[$member findITerm QN] getNet]
  }
  [$next findITerm SI] connect $scan_net
  puts "scan: [llength $order] registers of $group ahead of [$next getName]"
}
foreach register $registers {
  foreach pin {CLK SE SI D QN} {
    if {[[$register findITerm $pin] getNet] eq "NULL"} {
      error "register [$register getName]: $pin unconnected"
    }
  }
}

# REPAIR OF THE NEW LOGIC
# Base cells are left as they are: only new cells are sized, on placement estimates. Base nets stay free, since the
# repair stopped with ODB-0373 where it buffered a base net that was marked untouchable (make-6's fourth ECO run); a
# buffer on a base net moves no base cell.
set_dont_touch [get_cells *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [regsub -all {\\} [$inst getName] {}]]
}
estimate_parasitics -placement

# A BUFx4 at a location for the given loads of a net, named as given. insert_buffer keeps no name of ours where it
# has one load pin (RSZ-0069), so the new cell is found as the loads' driver and renamed.
proc named_buffer {net iterms name location} {
  global block is_new
  set loads [lmap iterm $iterms {string cat [regsub -all {\\} [[$iterm getInst] getName] {}] / [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [regsub -all {\\} [$net getName] {}] -load_pins $loads \
    -buffer_name $name -net_name ${name}_net -location $location
  set inst [[[lindex $iterms 0] getNet] getFirstOutput]
  if {$inst eq "NULL" || [[[$inst getInst] getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
    error "far loads: no new buffer found ahead of [lindex $loads 0]"
  }
  set inst [$inst getInst]
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  dict set is_new $name 1
  return $inst
}
set far_repeaters 0

# FAR LOADS
# A new net whose loads stand far from its driver (the range registers feed both lanes) gets a buffer for each group of
# far loads, placed among them: loads more than 60 um from the driver, grouped in squares of 60 um.
set far_buffers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $base_pins [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [xy [$driver getInst]] dx dy
  set squares {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [xy [$iterm getInst]] lx ly
    if {hypot($lx - $dx, $ly - $dy) <= 60.0} continue
    dict lappend squares "[expr {int($lx / 60)}] [expr {int($ly / 60)}]" $iterm
  }
  dict for {square iterms} $squares {
    set cx [mean [lmap iterm $iterms {lindex [xy [$iterm getInst]] 0}]]
    set cy [mean [lmap iterm $iterms {lindex [xy [$iterm getInst]] 1}]]
    set name eco_far_$far_buffers
    set buffer [named_buffer $net $iterms $name [list $cx $cy]]
    incr far_buffers
    # Repeaters every 70 um at most on the straight way back to the driver: a far buffer alone left the whole wire
    # on the driver, and on make-6's eighth ECO run the range registers drove 330 um to each lane with 667 ps of
    # slew at SS (at most 320).
    for {set repeat 0} {1} {incr repeat} {
      lassign [xy $buffer] bx by
      set distance [expr {hypot($dx - $bx, $dy - $by)}]
      if {$distance <= 70.0} break
      set fraction [expr {70.0 / $distance}]
      set buffer [named_buffer $net [list [$buffer findITerm A]] ${name}_r$repeat \
                    [list [expr {$bx + ($dx - $bx) * $fraction}] [expr {$by + ($dy - $by) * $fraction}]]]
      incr far_repeaters
    }
  }
}
puts "far loads: $far_buffers buffers and $far_repeaters repeaters"
estimate_parasitics -placement

# FANOUT
# Synthesis leaves each of the clamp stage's enables and selects on one gate (in make-6's fourth ECO run a NOR2x1
# drove the 57 skid-entry loads of lane 0, with 704 ps of slew at SS and -318 ps of setup on the base's extraction),
# and repair_design, which buffers such nets in the base's flow, stops on the base's untouchable loads. So a net with
# more than 12 new loads gets a buffer for each group of at most 12 of them, at the group's centre. Groups are halved
# across their wider side. The driver's net is looked at again, so that a net of many groups gets a second level.
set fanout_limit 12
proc split_loads {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [xy [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [xy [$iterm getInst]] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [xy [$iterm getInst]] $index]}]]
  set half [expr {[llength $keyed] / 2}]
  return [concat [split_loads [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 0}] $limit] \
                 [split_loads [lmap pair [lrange $keyed $half end] {lindex $pair 0}] $limit]]
}
proc sta_pin {iterm} {
  return "[regsub -all {\\} [[$iterm getInst] getName] {}]/[[$iterm getMTerm] getName]"
}
set fanout_buffers 0
set queue [$block getNets]
while {[llength $queue]} {
  set next {}
  foreach net $queue {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $is_new [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout_limit} continue
    foreach group [split_loads $loads $fanout_limit] {
      set cx [mean [lmap iterm $group {lindex [xy [$iterm getInst]] 0}]]
      set cy [mean [lmap iterm $group {lindex [xy [$iterm getInst]] 1}]]
      set name eco_fanout_$fanout_buffers
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [regsub -all {\\} [$net getName] {}] \
        -load_pins [lmap iterm $group {sta_pin $iterm}] -buffer_name $name -net_name ${name}_net -location [list $cx $cy]
      dict set is_new $name 1
      incr fanout_buffers
    }
    puts "fanout: [llength $loads] new loads of [$net getName] behind buffers"
    lappend next $net
  }
  set queue $next
}
puts "fanout: $fanout_buffers buffers"
estimate_parasitics -placement

# repair_design stops on the base's untouchable loads (RSZ-3006), so slew and capacitance on the new nets are mended
# here: a new driver takes the next drive of its type, and a base driver that the new loads overload gets a buffer in
# front of those loads alone. Three rounds, each read from the timer's list of violators.
proc slew_violators {} {
  sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc next_drive {master} {
  global db
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> kind drive suffix flavour]} {
    return NULL
  }
  foreach larger {2 3 4 5 6 8 10 12 16} {
    if {$larger <= $drive} continue
    foreach candidate [list ${kind}x${larger}_ASAP7_75t_$flavour ${kind}x${larger}f_ASAP7_75t_$flavour] {
      set found [$db findMaster $candidate]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}
# The slew limit is tightened to 250 ps for these rounds only, because the routed wires come out slower than the
# placement estimate: make-5 left 142 pins over the 320 ps limit at SS after rounds against the limit itself.
set_max_transition 250 [current_design]
set buffers 0
for {set round 0} {$round < 5} {incr round} {
  set violators [slew_violators]
  puts "slew and capacitance: [llength $violators] pins over their limits, round $round"
  set nets {}
  foreach pin_name $violators {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    set touches 0
    foreach other [$net getITerms] {
      if {[dict exists $is_new [[$other getInst] getName]]} {
        set touches 1
      }
    }
    if {$touches} {
      dict set nets [$net getName] $net
    }
  }
  puts "slew and capacitance: [dict size $nets] of their nets hold new cells"
  if {![dict size $nets]} break
  # Buffers go in first and drive swaps after them, since a buffer inserted after a swap on the database finds the
  # parasitics out of date (EST-0104 in make-6's ECO run).
  set swaps {}
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $is_new [$inst getName]]} {
      lappend swaps $inst
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $is_new [[$iterm getInst] getName]]} {
        lappend loads "[regsub -all {\\} [[$iterm getInst] getName] {}]/[[$iterm getMTerm] getName]"
      }
    }
    if {![llength $loads]} continue
    unset_dont_touch [get_nets [regsub -all {\\} $name {}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [regsub -all {\\} $name {}] -load_pins $loads \
      -buffer_name eco_buffer_$buffers -net_name eco_buffer_${buffers}_net
    dict set is_new eco_buffer_$buffers 1
    puts "slew: eco_buffer_$buffers ahead of [llength $loads] new loads of $name"
    incr buffers
  }
  foreach inst $swaps {
    set larger [next_drive [$inst getMaster]]
    if {$larger ne "NULL"} {
      $inst swapMaster $larger
      puts "slew: [$inst getName] to [$larger getName]"
    }
  }
  estimate_parasitics -placement
}
# DRIVE OF THE NEW LOGIC
# Routed wires load new drivers more than the placement estimate: in make-6's seventh ECO run the worst SS path of the
# new logic read -3.2 ps on the estimates and -157.3 ps on the routed wires, and its worst stage, an INVx1 on a range
# bit of the lane (eco_cell_266), had 235 ps of slew on the estimates and 433 ps routed. So every new cell whose output
# slew at SS exceeds 110 ps on the estimates takes the next drive, in up to four rounds. A drive swap adds no cell.
set drive_slew 110.0
for {set round 0} {$round < 4} {incr round} {
  set weak {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] || [string match HB* [[$inst getMaster] getName]] ||
        [string match eco_clock_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[regsub -all {\\} [$inst getName] {}]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $drive_slew} {
        lappend weak $inst
        break
      }
    }
  }
  set swapped 0
  foreach inst $weak {
    set larger [next_drive [$inst getMaster]]
    if {$larger ne "NULL"} {
      $inst swapMaster $larger
      incr swapped
    }
  }
  puts "drive: [llength $weak] new cells over $drive_slew ps at SS, $swapped of them to the next drive, round $round"
  if {!$swapped} break
  estimate_parasitics -placement
}

# The repair only sizes and swaps flavours: buffers are the stage's own (far loads, fanout, slew). Pin swaps and gate
# cloning would rewire or copy untouchable base cells (ODB-0370 stopped the repair at its first pin swap in make-6's
# first ECO run), and its buffering stops where a base load is untouchable (RSZ-3006 in its fifth, at its first move).
# The repair keeps 30 ps over the margin on the estimates, for the rest of the difference from the routed wires.
set route_allowance 30.0
if {[catch {repair_timing -setup -setup_margin [expr {$setup_margin + $route_allowance}] -repair_tns 100 -skip_buffer_removal \
              -skip_pin_swap -skip_gate_cloning -skip_buffering} message]} {
  puts "setup repair of the new logic stopped: $message; the swap stage mends what is left"
}
# The repair names its cells after itself: they take the ECO's prefix, as every added cell does.
set renamed 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
    set name eco_repair_$renamed
    $inst rename $name
    dict set is_new $name 1
    incr renamed
  }
}
puts "setup repair: $renamed cells added"
place_new_cells

# HOLD
# A delay cell goes at each register input under the hold margin at FF, with 4 ps to spare, on paths through new cells
# or new nets, and at each base endpoint listed under BASE HOLD above: HB1 first, then the next size while hold misses
# on the estimates and setup keeps its margin. As in the base's ECO stage, the cell stands at the pin, so that no other
# path from the same driver is slowed.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
estimate_parasitics -placement
update_arrivals
proc touches_new {path} {
  global is_new
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && [dict exists $is_new [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set hold_goal [expr {$hold_margin + 4.0}]
set endpoints [dict keys $base_hold]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $hold_goal] {
  set pin_name [get_full_name [get_property $path endpoint]]
  if {[touches_new $path] && ![dict exists $base_hold $pin_name]} {
    lappend endpoints $pin_name
  }
}
set fixes 0
foreach pin_name $endpoints {
  if {[llength [get_pins -quiet $pin_name]] == 0} continue
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
    -buffer_name eco_hold_$fixes -net_name eco_hold_${fixes}_net -location [iterm_xy $iterm]
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  dict set is_new [$cell getName] 1
  update_arrivals
  set kept HB1xp67
  foreach size {HB2xp67 HB3xp67 HB4xp67} {
    if {[get_property [get_pins $pin_name] slack_min] >= $hold_goal} break
    $cell swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    update_arrivals
    if {[get_property [get_pins $pin_name] slack_max] < $setup_margin + $route_allowance} {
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
place_new_cells

# OPEN OUTPUTS
# A base cell that the change leaves without a load keeps its place (netlist_patch.py --keep-unloaded). Where its output
# net keeps no other pin, the output leaves the net and the net goes, since the router stops on a net that holds a driver
# alone (DRT-0222, 82 such pins in make-6's first ECO run).
set opened {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set iterm [lindex $iterms 0]
  if {![$iterm isOutputSignal]} continue
  lappend opened "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  odb::dbNet_destroy $net
}
set report [open $flow_out/reports/output_range_open_outputs.txt w]
puts $report "[llength $opened] outputs of base cells left without a load, taken off their nets"
foreach pin $opened {
  puts $report $pin
}
close $report
puts "output range: [llength $opened] outputs without a load taken off their nets"

# CHANGES
# No base cell may move or go. New cells are named eco_* by the edits, the repair and the hold fix, or keep the
# synthesized register names.
set added 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    if {![string match eco_* $name] && [lsearch -exact $registers $inst] < 0} {
      error "new cell $name is not named eco_*, nor a new register"
    }
    incr added
  } elseif {[lindex [dict get $base_cells $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed [expr {[dict size $base_cells] - ([llength [$block getInsts]] - $added)}]
if {[llength $moved] || $removed} {
  error "[llength $moved] base cells moved ([lrange $moved 0 4]) and $removed removed"
}
set touched {}
set undriven {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
    lappend touched $net
    if {[llength [$net getITerms]] && [$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
      lappend undriven $name
    }
  }
}
# A changed net with loads and no driver is a broken edit (make-5 lost the new registers' outputs to the scan stitch).
if {[llength $undriven]} {
  error "[llength $undriven] changed nets have no driver: [lrange $undriven 0 9]"
}
puts "output range: $added cells added, no base cell moved or removed, [llength $touched] nets with changed pins"

# PLACED DATABASE
set changed_list [open $flow_out/reports/output_range_changed_nets.txt.part w]
foreach net $touched {
  puts $changed_list [$net getName]
}
close $changed_list
set report [open $flow_out/reports/eco_placed.txt w]
puts $report "cells_added $added"
puts $report "nets_changed [llength $touched]"
puts $report "hold_cells $fixes"
close $report
write_db $eco_output.part
file rename -force $flow_out/reports/output_range_changed_nets.txt.part $flow_out/reports/output_range_changed_nets.txt
file rename -force $eco_output.part $eco_output
