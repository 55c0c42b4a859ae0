# SCAN ORDER AGAINST THE BUILT TREE
# Sourced by the tree stage once the tree is placed, before hold repair. At placement the chains were stitched by
# location alone, so neighbours in a chain often hang on different leaves, and a link whose capturing register is
# clocked later than its launching one needs delay cells: 10,350 of the 11,868 hold cells of run eco-3 served scan
# inputs alone. Each chain keeps its registers, its clock, its scan_in and scan_out ports and its last register
# (chosen at placement so that no chain ends on a synchronizer's first stage), and only its order changes:
# registers of one leaf net follow each other, and the next leaf is chosen by its distance plus a penalty on any
# later clock arrival at the fast corner, where hold binds. Buffers that the placement repair put on the old scan
# links are removed. Needs FLOW_OUT, the procedures of clock_arrival.tcl and up-to-date arrivals.
# The first register is the one nearest the scan_in pin among those clocked no later at FF than the mean of its
# clock's registers. Sign-off references the port's input delay to the register nearest that mean, so the port
# path then keeps at least its own delay as hold margin; on rebuild-1 the first register was clocked 60 ps after the
# reference and missed hold by 0.26 ps.

namespace eval scan_order {
  # um of distance that one ps of later arrival at the next leaf is worth
  variable penalty_um_per_ps 2.0
}

proc scan_order::xy {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_order::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The scan register or port behind a pin, through buffers; returns {source buffers}
proc scan_order::trace_back {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port $buffers]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $inst $buffers]
    }
    if {![string match BUF* $master]} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven through $master"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
}

# Registers of each chain in shift order, from the scan_out gates back to the scan_in ports
proc scan_order::chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[set gate [$block findInst scan_out_gate$index]] ne "NULL"} {incr index} {
    lassign [trace_back [$gate findITerm B]] last buffers
    if {$last eq "port"} {
      error "scan_out_gate$index is fed from a port"
    }
    set chain [list $last]
    set inst $last
    while 1 {
      lassign [trace_back [$inst findITerm SI]] source buffers
      if {$source eq "port"} break
      set chain [linsert $chain 0 $source]
      set inst $source
      if {[llength $chain] > 100000} {
        error "chain $index does not end"
      }
    }
    lappend chains $chain
  }
  if {![llength $chains]} {
    error "no scan_out gate found"
  }
  return $chains
}

proc scan_order::port_xy {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Mean fast-corner arrival of each clock's registers (ps), and the clock of each register by name
proc scan_order::references {} {
  variable reference
  variable register_clock
  foreach clock {core_clk link_clk fm_clk apb_clk} {
    set total 0.0
    set count 0
    foreach pin [clock_sinks $clock] {
      lassign [clock_arrival $pin fast] early late
      if {$early eq "" || $late eq ""} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
      set register_clock([[[sta::sta_to_db_pin $pin] getInst] getName]) $clock
    }
    if {!$count} {
      error "clock $clock reaches no register"
    }
    set reference($clock) [expr {$total / $count}]
  }
}

# The register of a chain that starts it: nearest the scan_in pin among those clocked no later than the reference,
# or the earliest if none is
proc scan_order::first_register {chain index} {
  variable reference
  variable register_clock
  set clock $register_clock([[lindex $chain end] getName])
  set port [port_xy "scan_in\[$index\]"]
  set best ""
  set earliest ""
  foreach inst [lrange $chain 0 end-1] {
    set arrival [lindex [clock_of $inst] 1]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $inst
      set earliest_arrival $arrival
    }
    if {$arrival > $reference($clock)} continue
    set span [distance $port [xy $inst]]
    if {$best eq "" || $span < $best_span} {
      set best $inst
      set best_span $span
    }
  }
  set first [expr {$best eq "" ? $earliest : $best}]
  return [list $first [distance $port [xy $first]] [expr {[lindex [clock_of $first] 1] - $reference($clock)}]]
}

# Leaf net and fast-corner arrival (mean of early and late, ps) of a register's clock pin
proc scan_order::clock_of {inst} {
  variable clock_cache
  if {[info exists clock_cache($inst)]} {
    return $clock_cache($inst)
  }
  set iterm [$inst findITerm CLK]
  set pin [sta::find_pin "[$inst getName]/CLK"]
  lassign [clock_arrival $pin fast] early late
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  set clock_cache($inst) [list [[$iterm getNet] getName] [expr {($early + $late) / 2.0}]]
  return $clock_cache($inst)
}

proc scan_order::order {chain first} {
  variable penalty_um_per_ps
  set last [lindex $chain end]
  set leaves [dict create]
  foreach inst [lrange $chain 0 end-1] {
    lassign [clock_of $inst] leaf arrival
    dict lappend leaves $leaf [list $inst [xy $inst] $arrival]
  }
  # The tour starts at the leaf of the first register, which is taken first there.
  set here [xy $first]
  set start [lindex [clock_of $first] 0]
  set arrival_here [lindex [clock_of $first] 1]
  set ordered {}
  set next_leaf $start
  while {[dict size $leaves]} {
    if {$next_leaf eq ""} {
      set best ""
      dict for {leaf members} $leaves {
        set sx 0.0
        set sy 0.0
        set sa 0.0
        foreach member $members {
          lassign $member inst point arrival
          set sx [expr {$sx + [lindex $point 0]}]
          set sy [expr {$sy + [lindex $point 1]}]
          set sa [expr {$sa + $arrival}]
        }
        set n [llength $members]
        set cost [expr {[distance $here [list [expr {$sx / $n}] [expr {$sy / $n}]]] + \
                        $penalty_um_per_ps * max(0.0, $sa / $n - $arrival_here)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      set next_leaf $best
    }
    # Within a leaf, nearest register first, later arrivals penalised alike.
    set members [dict get $leaves $next_leaf]
    dict unset leaves $next_leaf
    while {[llength $members]} {
      set best -1
      set index 0
      foreach member $members {
        lassign $member inst point arrival
        set cost [expr {[distance $here $point] + $penalty_um_per_ps * max(0.0, $arrival - $arrival_here)}]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
        incr index
      }
      lassign [lindex $members $best] inst here arrival_here
      lappend ordered $inst
      set members [lreplace $members $best $best]
    }
    set next_leaf ""
  }
  lappend ordered $last
  return $ordered
}

# Manhattan length of the links between the registers of a chain, in um
proc scan_order::wire_length {chain} {
  set total 0.0
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    set total [expr {$total + [distance [xy $a] [xy $b]]}]
  }
  return $total
}

proc scan_order::restitch {} {
  set block [ord::get_db_block]
  set report [open $::env(FLOW_OUT)/reports/scan_order.txt w]
  set removed 0
  set index 0
  references
  foreach chain [chains] {
    set before [wire_length $chain]
    lassign [first_register $chain $index] first span lead
    set new [order $chain $first]
    if {[lindex $new 0] ne $first} {
      error "chain $index: the new order does not start at [$first getName]"
    }
    if {[llength $new] != [llength $chain] || [llength [lsort -unique $new]] != [llength $chain]} {
      error "chain $index: the new order does not hold the same registers"
    }
    # The chain's input as the first register sees it now: the port's net, or its port buffer's output
    set first_si [[lindex $chain 0] findITerm SI]
    lassign [trace_back $first_si] source buffers
    set input_net [$first_si getNet]
    set stale {}
    if {[llength $buffers]} {
      # The port buffer stays (it drives the port's net); repair buffers behind it go.
      set input_net [[[lindex $buffers end] findITerm Y] getNet]
      lappend stale {*}[lrange $buffers 0 end-1]
    }
    foreach inst [lrange $chain 1 end] {
      lassign [trace_back [$inst findITerm SI]] source buffers
      lappend stale {*}$buffers
    }
    # Reconnect
    foreach inst $chain {
      [$inst findITerm SI] disconnect
    }
    [[lindex $new 0] findITerm SI] connect $input_net
    foreach a [lrange $new 0 end-1] b [lrange $new 1 end] {
      set qn [$a findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$a getName]_scan"]
        $qn connect $net
      }
      [$b findITerm SI] connect $net
    }
    # Buffers that served old scan links alone and now drive nothing
    set stale [lsort -unique $stale]
    set changed 1
    while {$changed} {
      set changed 0
      set kept {}
      foreach buffer $stale {
        set out [[$buffer findITerm Y] getNet]
        if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
          [$buffer findITerm A] disconnect
          [$buffer findITerm Y] disconnect
          odb::dbNet_destroy $out
          odb::dbInst_destroy $buffer
          incr removed
          set changed 1
        } else {
          lappend kept $buffer
        }
      }
      set stale $kept
    }
    set leaves [llength [lsort -unique [lmap inst $new {lindex [clock_of $inst] 0}]]]
    set changes 0
    foreach a [lrange $new 0 end-1] b [lrange $new 1 end] {
      if {[lindex [clock_of $a] 0] ne [lindex [clock_of $b] 0]} {
        incr changes
      }
    }
    puts $report [format "chain %d: %d registers on %d leaves, %d leaf changes; link wire %.0f um before, %.0f um after" \
      $index [llength $new] $leaves $changes $before [wire_length $new]]
    puts $report [format "chain %d: starts at %s, %.1f um from scan_in, clocked %+.1f ps from the FF reference; ends at %s, %.1f um from scan_out" \
      $index [$first getName] $span $lead [[lindex $new end] getName] [distance [xy [lindex $new end]] [port_xy "scan_out\[$index\]"]]]
    incr index
  }
  puts $report "scan link buffers removed: $removed"
  close $report
  puts [exec cat $::env(FLOW_OUT)/reports/scan_order.txt]
}
