read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# UNITS BY INSTANCE NAME
set unit_names {entropy transform reconstruction reorder stream table registers} ;# order settles the last ties
set units {
  *u_engine*u_entropy* entropy
  *u_engine*u_rate_buffer* entropy
  *u_engine*u_dequantizer* transform
  *u_engine*u_inverse_transform* transform
  *u_engine*u_reconstruction* reconstruction
  *u_engine*u_line_buffer* reconstruction
  *u_engine*u_row_reorder* reorder
  *u_engine*u_output_lane* reorder
  *u_link_fifo* stream
  *u_splitter* stream
  *u_table_bus* table
  *u_register_file* registers
  *u_apb_bridge* registers
}

# Cells are keyed by their odb handle. The SRAMs take the unit of their own name here and are drawn as macros.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match *TAP* $master_name] || [string match *FILL* $master_name] || [string match *DECAP* $master_name]} {
    continue
  }
  lappend cells $inst
  set name [$inst getName]
  foreach {pattern group} $units {
    if {[string match $pattern $name]} {
      set unit($inst) $group
      set source($inst) name
      break
    }
  }
  if {[string match BUF* $master_name] || [string match HB* $master_name]} {
    set buffer($inst) 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked($inst) 1
    }
  }
}

# NET GRAPH
# Clock nets go into a tree of their own, so that the data walk never crosses a clock buffer.
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  if {$type eq "CLOCK"} {
    lappend clock_sinks($driver) {*}$sinks
    foreach sink $sinks {
      set clock_driver($sink) $driver
    }
  } else {
    lappend fanout($driver) {*}$sinks
    foreach sink $sinks {
      lappend fanin($sink) $driver
    }
  }
}

# CLOCK TREE
# A clock buffer or gate counts the named registers and SRAMs below it, through every level of the tree.
proc served {inst} {
  global clock_sinks served_by unit clocked
  if {[info exists served_by($inst)]} {
    return $served_by($inst)
  }
  set tally {}
  foreach sink $clock_sinks($inst) {
    if {[info exists clock_sinks($sink)]} {
      dict for {group count} [served $sink] {
        dict incr tally $group $count
      }
    } elseif {[info exists clocked($sink)] && [info exists unit($sink)]} {
      dict incr tally $unit($sink)
    }
  }
  set served_by($inst) $tally
  return $tally
}

foreach inst [array names clock_sinks] {
  if {[info exists unit($inst)]} continue
  set tally [served $inst]
  set best 0
  foreach group $unit_names {
    if {[dict exists $tally $group] && [dict get $tally $group] > $best} {
      set unit($inst) $group
      set source($inst) clock
      set best [dict get $tally $group]
    }
  }
}

# Dummy loads on a clock net drive nothing, so they follow the buffer that drives them.
foreach inst [array names clock_driver] {
  set driver $clock_driver($inst)
  if {![info exists unit($inst)] && ![info exists clocked($inst)] && [info exists unit($driver)]} {
    set unit($inst) $unit($driver)
    set source($inst) clock
  }
}

# DATA WALK
# The walk grows outwards from the coloured cells one step at a time. A cell reached in a step takes the unit that
# most of its coloured drivers and loads carry, and a tie goes to the loads. In the first pass a buffer hears only
# its loads, so that hold and repair buffers join the registers that they feed. The second pass lets the cells
# still left, such as buffers in front of output ports, take either side.
foreach pass {loads either} {
  set frontier [array names unit]
  while {[llength $frontier] > 0} {
    array unset total
    array unset from_loads
    foreach inst $frontier {
      set group $unit($inst)
      if {[info exists fanin($inst)]} {
        foreach driver $fanin($inst) {
          if {![info exists unit($driver)]} {
            dict incr total($driver) $group
            dict incr from_loads($driver) $group
          }
        }
      }
      if {[info exists fanout($inst)]} {
        foreach sink $fanout($inst) {
          if {![info exists unit($sink)] && ($pass eq "either" || ![info exists buffer($sink)])} {
            dict incr total($sink) $group
          }
        }
      }
    }
    set frontier {}
    foreach inst [array names total] {
      set best ""
      foreach group $unit_names {
        if {![dict exists $total($inst) $group]} continue
        set votes [dict get $total($inst) $group]
        set load_votes 0
        if {[info exists from_loads($inst)] && [dict exists $from_loads($inst) $group]} {
          set load_votes [dict get $from_loads($inst) $group]
        }
        if {$best eq "" || $votes > $best_votes || ($votes == $best_votes && $load_votes > $best_load_votes)} {
          set best $group
          set best_votes $votes
          set best_load_votes $load_votes
        }
      }
      set unit($inst) $best
      set source($inst) walk
      lappend frontier $inst
    }
  }
}

# BOXES
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach group [list macro {*}$unit_names other] {
  foreach kind {name clock walk} {
    set count($group,$kind) 0
  }
}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  if {[[$inst getMaster] isBlock]} {
    set group macro
    set kind name
  } elseif {[info exists unit($inst)]} {
    set group $unit($inst)
    set kind $source($inst)
  } else {
    set group other
    set kind walk
  }
  incr count($group,$kind)
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out

# COUNTS
puts [format "%-16s %8s %8s %8s %8s" unit name clock walk cells]
set standard_cells $count(other,walk)
foreach group [list macro {*}$unit_names] {
  set sum [expr {$count($group,name) + $count($group,clock) + $count($group,walk)}]
  if {$group ne "macro"} {
    incr standard_cells $sum
  }
  puts [format "%-16s %8d %8d %8d %8d" $group $count($group,name) $count($group,clock) $count($group,walk) $sum]
}
puts [format "%-16s %8s %8s %8s %8d" grey - - - $count(other,walk)]
puts [format "%-16s %8s %8s %8s %8d" "standard cells" - - - $standard_cells]
