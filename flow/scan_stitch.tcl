# SCAN CHAINS
# Chains never mix clocks: 0 to 4 shift on core_clk, 5 on link_clk, 6 on fm_clk and 7 on apb_clk. SDFH has only QN,
# so each chain inverts at every stage.
# The scan pins stand together on the north edge, and every chain starts and ends next to them. A chain that starts
# far from its scan_in pin leaves the port path with a long wire onto a leaf that the port reference does not follow,
# which cost hold at FF on a rebuild (run rebuild-1). Each domain's flops are sorted by their angle about the pins
# into wedges of equal count, two for each chain: the chain runs out through the first in rings of 10 um around the
# pins, alternating in direction, and back through the second.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk link_clk fm_clk apb_clk}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# The clock port behind a register's clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The register behind a data pin, through buffers and inverters, or "".
proc source_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A synchronizer's first stage samples a register of another clock. No chain may end on one.
proc first_stage {inst domain} {
  set source [source_register [$inst findITerm D]]
  if {$source eq ""} {
    return 0
  }
  set source_clock [clock_port [$source findITerm CLK]]
  return [expr {$source_clock ne "" && $source_clock ne $domain}]
}

proc pin_xy {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Items {angle radius inst} in rings of 10 um, outward or inward, each ring along the angle in alternate directions
proc ring_order {items outward} {
  set keyed {}
  foreach item $items {
    lassign $item angle radius inst
    set ring [expr {int($radius / 10.0)}]
    lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $inst]
  }
  set direction [expr {$outward ? "-increasing" : "-decreasing"}]
  set ordered {}
  foreach item [lsort -integer -index 0 $direction [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The flops of one domain in chains of the given lengths, each out and back about the origin
proc wedge_chains {insts origin lengths} {
  lassign $origin origin_x origin_y
  set dbu [[ord::get_db_block] getDefUnits]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set dx [expr {$x / double($dbu) - $origin_x}]
    set dy [expr {$origin_y - $y / double($dbu)}]
    lappend keyed [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set chains {}
  set start 0
  foreach length $lengths {
    set wedge [lrange $keyed $start [expr {$start + $length - 1}]]
    set half [expr {$length / 2}]
    lappend chains [concat [ring_order [lrange $wedge 0 [expr {$half - 1}]] 1] [ring_order [lrange $wedge $half end] 0]]
    incr start $length
  }
  return $chains
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {[lsearch $chain_clocks $domain] < 0} {
    error "scan flop [$inst getName] has no chain clock ($domain)"
  }
  dict lappend members $domain $inst
}

# Chains of one clock share its flops equally, the last one taking what is left.
set chains {}
foreach domain [lsort -unique $chain_clocks] {
  set indices [lsearch -all $chain_clocks $domain]
  set total [llength [dict get $members $domain]]
  set length [expr {($total + [llength $indices] - 1) / [llength $indices]}]
  set lengths [lrepeat [expr {[llength $indices] - 1}] $length]
  lappend lengths [expr {$total - $length * ([llength $indices] - 1)}]
  set pins {}
  foreach index $indices {
    lappend pins [pin_xy "scan_in\[$index\]"] [pin_xy "scan_out\[$index\]"]
  }
  set origin [list [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 0}]] / [llength $pins]}] \
                   [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 1}]] / [llength $pins]}]]
  dict set chains $domain [wedge_chains [dict get $members $domain] $origin $lengths]
}

# The shift enable joins here rather than at the swap: a net of some 20,000 loads during timing-driven placement
# stalled its buffering.
set scan_enable [port_net scan_en]
foreach domain [dict keys $members] {
  foreach inst [dict get $members $domain] {
    [$inst findITerm SE] connect $scan_enable
  }
}

set test_mode [port_net test_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set report [open $flow_out/reports/scan_chains.txt w]
set used [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set domain [lindex $chain_clocks $index]
  dict incr used $domain
  set chain [lindex [dict get $chains $domain] [expr {[dict get $used $domain] - 1}]]

  # Move the last flop that is no first stage to the end of the chain.
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $chain $last] $domain]} break
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # scan_out is held low outside test mode.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_chain$index"]
  $port connect $out_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate$index"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $out_net
  $gate setLocation {*}[[lindex $chain end] getLocation]
  $gate setPlacementStatus PLACED

  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
  puts $report [format "chain %d %s %d flops, first %s, last %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [exec cat $flow_out/reports/scan_chains.txt]
