# Run from the project root: openroad -no_init -exit tests/check_floorplan.tcl
# PLACED_ODB and FLOORPLAN_ODB name other databases, and FAULT a script that edits the placed one first.
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/flow/3_2_place.odb"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/flow/2_2_scan.odb"}]
set failures 0

proc check {name ok detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# UTILIZATION AT THE FLOORPLAN
# Cells, taps and macros over the core, after the scan swap and before any repair.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDefUnits]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set partial_blockages {}
foreach blockage [$block getBlockages] {
  set bbox [$blockage getBBox]
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend partial_blockages [list [microns [$bbox xMin]] [microns [$bbox xMax]] [microns [$bbox yMin]] [microns [$bbox yMax]]]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
check utilization [expr {abs($utilization - 53.0) <= 2.0}] [format "%.2f%% of the core (53 +- 2)" $utilization]

# PLACED DATABASE
read_db $placed_odb
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
set centre_x [expr {($left + $right) / 2.0}]
set centre_y [expr {($bottom + $top) / 2.0}]

# OUTLINE
set aspect [expr {($right - $left) / ($top - $bottom)}]
check aspect_ratio [expr {abs($aspect - 4.0 / 3.0) <= 0.05}] [format "%.3f, long side east-west (4:3 is 1.333)" $aspect]

# The outline was frozen with the RTL.
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
check frozen_outline [expr {abs($die_width - 274.914) < 0.001 && abs($die_height - 206.820) < 0.001}] \
  [format "die %.3f x %.3f um (frozen at 274.914 x 206.820)" $die_width $die_height]

# MACROS
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc box {inst} {
  set bbox [$inst getBBox]
  return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
}

# fakeram pins are on its west face in R0 and MX, and on the east face in MY and R180.
proc pin_face {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

# Centre height of the read-data pins of a macro, from its pin shapes.
proc read_pins_y {inst} {
  set low 1e30
  set high -1e30
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    set bbox [$iterm getBBox]
    set low [expr {min($low, [microns [$bbox yMin]])}]
    set high [expr {max($high, [microns [$bbox yMax]])}]
  }
  return [list $low $high]
}

set tolerance 0.5
set macros {
  LB0A *u_engine0*line_buffer*u_sram_a*u_macro   LB0B *u_engine0*line_buffer*u_sram_b*u_macro
  LB1A *u_engine1*line_buffer*u_sram_a*u_macro   LB1B *u_engine1*line_buffer*u_sram_b*u_macro
  RB0 *u_engine0*rate_buffer*u_macro             RB1 *u_engine1*rate_buffer*u_macro
  RO0A *u_engine0*row_reorder*u_sram_a*u_macro   RO0B *u_engine0*row_reorder*u_sram_b*u_macro
  RO1A *u_engine1*row_reorder*u_sram_a*u_macro   RO1B *u_engine1*row_reorder*u_sram_b*u_macro
}
set found_all 1
foreach {label pattern} $macros {
  set insts [macro $pattern]
  if {[llength $insts] != 1} {
    check macro_$label 0 "pattern $pattern matches [llength $insts] instances"
    set found_all 0
    continue
  }
  set sram($label) [lindex $insts 0]
  lassign [box $sram($label)] x1($label) y1($label) x2($label) y2($label)
}

if {$found_all} {
  # Line-buffer walls, flush with their edge, pins inwards, upper over lower, read data meeting at mid-height.
  foreach {upper lower edge face} {LB0A LB0B west east LB1A LB1B east west} {
    set flush [expr {$edge eq "west" ? abs($x1($upper) - $left) + abs($x1($lower) - $left)
                                     : abs($x2($upper) - $right) + abs($x2($lower) - $right)}]
    set stacked [expr {abs($y1($upper) - $y2($lower)) <= $tolerance && abs($x1($upper) - $x1($lower)) <= $tolerance}]
    set junction $y1($upper)
    lassign [read_pins_y $sram($upper)] upper_low upper_high
    lassign [read_pins_y $sram($lower)] lower_low lower_high
    set meet [expr {abs($upper_low - $junction) <= 1.0 && abs($lower_high - $junction) <= 1.0}]
    set faces [expr {[pin_face $sram($upper)] eq $face && [pin_face $sram($lower)] eq $face}]
    check wall_$edge [expr {$flush <= 2 * $tolerance && $stacked && $meet && $faces && abs($junction - $centre_y) <= 2.0}] \
      [format "%s %s over %s %s, junction %.2f (mid-height %.2f), read pins %.1f-%.1f and %.1f-%.1f, pins face %s" \
        $upper [$sram($upper) getOrient] $lower [$sram($lower) getOrient] $junction $centre_y \
        $lower_low $lower_high $upper_low $upper_high [pin_face $sram($upper)]]
  }

  # Rate buffers back to back on the centre line, flush with the north edge, pins outwards.
  set pair [expr {abs($x2(RB0) - $x1(RB1)) <= $tolerance && abs($x2(RB0) - $centre_x) <= 1.0
                  && abs($y2(RB0) - $top) <= $tolerance && abs($y2(RB1) - $top) <= $tolerance
                  && [$sram(RB0) getOrient] eq "R0" && [$sram(RB1) getOrient] eq "MY"}]
  check rate_buffer_pair $pair [format "RB0 %s ends at %.2f, RB1 %s starts at %.2f, centre %.2f, tops %.2f %.2f (edge %.2f)" \
    [$sram(RB0) getOrient] $x2(RB0) [$sram(RB1) getOrient] $x1(RB1) $centre_x $y2(RB0) $y2(RB1) $top]

  # Reorder SRAMs on the south edge in their engine's half, pins towards the wall, 12 um clear in front.
  foreach {label half face} {RO0A west west RO0B west west RO1A east east RO1B east east} {
    set in_half [expr {$half eq "west" ? $x2($label) <= $centre_x : $x1($label) >= $centre_x}]
    set front_x [expr {$face eq "west" ? $x1($label) - 12.0 : $x2($label)}]
    set clear 1
    foreach other [array names sram] {
      if {$other eq $label} continue
      if {$x1($other) < $front_x + 12.0 && $x2($other) > $front_x && $y1($other) < $y2($label) && $y2($other) > $y1($label)} {
        set clear 0
      }
    }
    check reorder_$label [expr {abs($y1($label) - $bottom) <= $tolerance && $in_half && [pin_face $sram($label)] eq $face && $clear}] \
      [format "%s at x %.1f-%.1f, foot %.2f (edge %.2f), pins face %s, 12 um channel %s" [$sram($label) getOrient] \
        $x1($label) $x2($label) $y1($label) $bottom [pin_face $sram($label)] [expr {$clear ? "clear" : "blocked"}]]
  }
}

# KEEP-OUTS
# No row within 2 um of a macro, and a half-density channel at least 12 um deep in front of each pin face.
set row_clash 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach label [array names sram] {
    if {[microns [$rbox xMin]] < $x2($label) + 1.9 && [microns [$rbox xMax]] > $x1($label) - 1.9 &&
        [microns [$rbox yMin]] < $y2($label) + 1.9 && [microns [$rbox yMax]] > $y1($label) - 1.9} {
      incr row_clash
    }
  }
}
check macro_halo [expr {$row_clash == 0}] "$row_clash rows reach within 2 um of a macro"
# The channels are read from the floorplan, since placement removes them before legalization.
set uncovered {}
foreach label [lsort [array names sram]] {
  set face_x [expr {[pin_face $sram($label)] eq "west" ? $x1($label) : $x2($label)}]
  set covered 0
  foreach span $partial_blockages {
    lassign $span low high bottom_y top_y
    set near [expr {min(abs($low - $face_x), abs($high - $face_x))}]
    set alongside [expr {$bottom_y <= $y1($label) + $tolerance && $top_y >= $y2($label) - $tolerance}]
    if {$alongside && $near <= 2.5 && $high - $low + $near >= 12.0 - $tolerance} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered $label
  }
}
check pin_channels [expr {[llength $uncovered] == 0}] \
  "half-density channel in front of each pin face, missing at [expr {[llength $uncovered] ? $uncovered : "none"}]"

# PINS
proc pin_side {bterm} {
  set bbox [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$bbox yMax] >= [$die yMax]} { return north }
  if {[$bbox yMin] <= [$die yMin]} { return south }
  if {[$bbox xMin] <= [$die xMin]} { return west }
  if {[$bbox xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [[$shape getTechLayer] getName]
    }
  }
  return none
}

set sides {
  rx_* north {} apb_* north {} scan_* north {} test_mode north {} core_clk north {} link_clk north {} apb_clk north {}
  core_rst_n north {} link_rst_n north {} apb_rst_n north {} pix0_* south west pix1_* south east
  fm_in_* west M6 fm_clk west M6 fm_rst_n west M6 fm_out_* east M6
}
set misplaced {}
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [pin_side $bterm]
  set x [microns [[$bterm getBBox] xCenter]]
  set y [microns [[$bterm getBBox] yCenter]]
  set matched 0
  foreach {pattern want extra} $sides {
    if {![string match $pattern $name]} continue
    set matched 1
    set ok [expr {$side eq $want}]
    if {$extra eq "west"} { set ok [expr {$ok && $x <= $centre_x}] }
    if {$extra eq "east"} { set ok [expr {$ok && $x >= $centre_x}] }
    if {$extra eq "M6"} { set ok [expr {$ok && [pin_layer $bterm] eq "M6"}] }
    if {!$ok} { lappend misplaced "$name ($side [pin_layer $bterm])" }
    if {[string match fm_*_data* $name]} { dict lappend spans $want $y }
    break
  }
  if {!$matched} { lappend misplaced "$name (no rule)" }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 5]"
foreach edge {west east} {
  set ys [lsort -real [dict get $spans $edge]]
  set spread [expr {([lindex $ys end] - [lindex $ys 0]) / ($top - $bottom)}]
  check table_bus_$edge [expr {$spread >= 0.9}] [format "data pins span %.0f%% of the edge" [expr {100 * $spread}]]
}

# ROUTING LAYERS
set tech [$block getTech]
set max_layer [$block getMaxRoutingLayer]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set layer [$tech findLayer [pin_layer $bterm]]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { lappend high_pins [$bterm getName] }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { incr high_wires }
  }
}
check routing_layers [expr {$max_layer <= 7 && $max_layer > 0 && [llength $high_pins] == 0 && $high_wires == 0}] \
  "signal layers up to level $max_layer (M7 is 7), [llength $high_pins] pins and $high_wires wires above M7"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# Loads on a net, looking through buffers and inverters.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set loads [concat $loads [loads_of [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} { return 0 }
    if {[[$source getMaster] isSequential]} {
      set clock [clock_port [$source findITerm CLK]]
      return [expr {$clock ne "" && $clock ne $domain}]
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set chain_clocks {core_clk core_clk core_clk core_clk core_clk link_clk fm_clk apb_clk}
set scan_flops 0
set flops_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    dict lappend flops_of [clock_port [$inst findITerm CLK]] $inst
  }
}

proc centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A chain must start and end near its pins: within 60 um, or within 1.25 times the distance from the pin to the
# nearest scan flop of the chain's clock where none is closer (the APB registers stand far from the scan pins).
proc end_near {inst pin domain} {
  set here [centre $pin]
  set nearest ""
  foreach flop [dict get $::flops_of $domain] {
    set span [distance $here [centre $flop]]
    if {$nearest eq "" || $span < $nearest} { set nearest $span }
  }
  set span [distance $here [centre $inst]]
  return [list [expr {$span <= max(60.0, 1.25 * $nearest)}] $span]
}
set stitched 0
set problems {}
for {set index 0} {$index < 8} {incr index} {
  set want [lindex $chain_clocks $index]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set clocks {}
  set first ""
  set last ""
  set length 0
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    }
    if {$next eq "" || $length > 100000} break
    if {$first eq ""} { set first $next }
    lappend clocks [clock_port [$next findITerm CLK]]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set end_ok 0
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$last ne "" && $out ne "NULL"} {
    set driver [driver_of [$out getNet]]
    while {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "" && [string match AND2* [[[$driver getInst] getMaster] getName]]} {
      set inputs {}
      foreach pin {A B} {
        set source [[[$driver getInst] findITerm $pin] getNet]
        lappend inputs [$source getName]
      }
      set chain_end_net [[$last findITerm QN] getNet]
      set gated 0
      foreach iterm [loads_of $chain_end_net] {
        if {[$iterm getInst] eq [$driver getInst]} { set gated 1 }
      }
      foreach iterm [loads_of [[$block findBTerm test_mode] getNet]] {
        if {[$iterm getInst] eq [$driver getInst]} { incr gated }
      }
      set end_ok [expr {$gated == 2}]
    }
  }
  set sync_end [expr {$last ne "" && [first_stage $last $want]}]
  set ends_ok 0
  set spans "no ends"
  if {$first ne "" && $last ne "" && $out ne "NULL" && [dict exists $flops_of $want]} {
    lassign [end_near $first $port $want] first_ok first_span
    lassign [end_near $last $out $want] last_ok last_span
    set ends_ok [expr {$first_ok && $last_ok}]
    set spans [format "starts %.0f um from scan_in, ends %.0f um from scan_out" $first_span $last_span]
  }
  incr stitched $length
  if {$length == 0 || $clocks ne [list $want] || !$end_ok || $sync_end || !$ends_ok} {
    lappend problems "chain $index: $length flops on {$clocks}, end gated [expr {$end_ok ? "yes" : "no"}], ends on first stage [expr {$sync_end ? "yes" : "no"}], $spans"
  }
  puts [format "     chain %d: %5d flops on %s, %s" $index $length [join $clocks] $spans]
}
check scan_chains [expr {[llength $problems] == 0 && $stitched == $scan_flops}] \
  "8 chains, $stitched of $scan_flops scan flops stitched [join $problems {; }]"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failing checks"
exit [expr {$failures ? 1 : 0}]
