# THRESHOLD-VOLTAGE SWAPS
# The three flavours of a cell share its layout, so a swap changes no wire. Delay cells and macros are left alone, and
# clock cells are swapped only for the clock spread. Paths are read before any swap, because a swap invalidates the
# timer's paths.

proc flavour_twin {master flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

proc data_cells {path} {
  set cells {}
  foreach point [lrange [get_property $path points] 1 end] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|HB|TAP|FILL)} [$master getName]]} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    lappend cells $inst
  }
  return $cells
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "[$inst getName] has no output"
}

# Every L or R cell on a path under the target slack at SS takes its SLVT twin, in up to four passes. With goals, a
# dictionary of endpoints and their slack goals, only the paths to those endpoints are taken.
proc swap_for_setup {target {goals {}}} {
  set total 0
  for {set pass 0} {$pass < 4} {incr pass} {
    update_arrivals
    set cells {}
    if {[dict size $goals]} {
      dict for {endpoint goal} $goals {
        foreach path [find_timing_paths -path_delay max -corner slow -to [get_pins $endpoint] -group_path_count 20 \
                        -endpoint_path_count 20 -slack_max $goal] {
          lappend cells {*}[data_cells $path]
        }
      }
    } else {
      foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $target] {
        lappend cells {*}[data_cells $path]
      }
    }
    set swapped 0
    foreach inst [lsort -unique $cells] {
      if {![regexp {_(L|R)$} [[$inst getMaster] getName]]} continue
      set twin [flavour_twin [$inst getMaster] SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
    incr total $swapped
    if {!$swapped} break
  }
  update_arrivals
  return $total
}

# A cell on a path under the target hold slack at FF takes the next slower flavour (SL to L, L to R) while every path
# through it keeps the setup reserve, and so does the launching register of a scan link, which has no cell between
# its registers. A path from a port may slow its capturing register too, and its target carries the port offset below.
proc swap_for_hold {target reserve} {
  set leads [port_reference_leads]
  set work {}
  update_arrivals
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $target] {
    set candidates [data_cells $path]
    set start [get_property [lindex [get_property $path points] 0] pin]
    if {![get_property $start is_port]} {
      set start [sta::sta_to_db_pin $start]
      if {[[[$start getInst] getMaster] isSequential] && ![[[$start getInst] getMaster] isBlock]} {
        lappend candidates [$start getInst]
      }
    }
    lappend work [list [get_full_name [get_property $path endpoint]] $target $candidates]
  }
  set most [tcl::mathfunc::max 0.0 {*}[dict values $leads]]
  foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs] -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max [expr {$target + $most}]] {
    set clock [get_name [get_property $path startpoint_clock]]
    set goal [expr {$target + ([dict exists $leads $clock] ? max(0.0, [dict get $leads $clock]) : 0.0)}]
    if {[get_property $path slack] >= $goal} continue
    set candidates [data_cells $path]
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      set capture [[sta::sta_to_db_pin $end] getInst]
      if {[[$capture getMaster] isSequential] && ![[$capture getMaster] isBlock]} {
        lappend candidates $capture
      }
    }
    lappend work [list [get_full_name $end] $goal $candidates]
  }
  return [swap_hold_work $work $target $reserve]
}

# Hold goals for named endpoints: dictionary of endpoint and slack goal in this session
proc swap_for_hold_goals {goals target reserve} {
  set work {}
  update_arrivals
  dict for {endpoint goal} $goals {
    set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $endpoint]] 0]
    if {$path eq ""} {
      error "hold goal: no path to $endpoint"
    }
    set candidates [data_cells $path]
    set start [get_property [lindex [get_property $path points] 0] pin]
    if {![get_property $start is_port]} {
      set start [sta::sta_to_db_pin $start]
      if {[[[$start getInst] getMaster] isSequential] && ![[[$start getInst] getMaster] isBlock]} {
        lappend candidates [$start getInst]
      }
    } else {
      set capture [[sta::sta_to_db_pin [get_pins $endpoint]] getInst]
      if {[[$capture getMaster] isSequential] && ![[$capture getMaster] isBlock]} {
        lappend candidates $capture
      }
    }
    lappend work [list $endpoint $goal $candidates]
  }
  return [swap_hold_work $work $target $reserve]
}

# Each work item {endpoint goal candidates}: candidates take the next slower flavour in turn until the endpoint meets
# its goal, each swap kept only while setup keeps the reserve and no register input falls under the target
proc swap_hold_work {work target reserve} {
  set slower {SL L L R}
  set total 0
  foreach item $work {
    lassign $item endpoint goal candidates
    foreach inst $candidates {
      if {[llength [get_pins -quiet $endpoint]] && [get_property [get_pins $endpoint] slack_min] >= $goal} break
      if {![regexp {_(SL|L)$} [[$inst getMaster] getName] -> flavour]} continue
      set original [$inst getMaster]
      set twin [flavour_twin $original [dict get $slower $flavour]]
      if {$twin eq "NULL"} continue
      set held [input_hold $inst]
      $inst swapMaster $twin
      update_arrivals
      if {[setup_reserve $inst] < $reserve || [input_hold $inst] < min($held, $target)} {
        $inst swapMaster $original
        update_arrivals
      } else {
        incr total
      }
    }
  }
  update_arrivals
  return $total
}

# Goals in this session for the endpoints that one-corner sessions (margin_check.tcl) list under a margin: the
# present slack here plus the shortfall there, and 0.5 ps more. Output ports are listed and left to the port buffers.
proc margin_goals {reports margin side} {
  if {![llength $reports]} {
    error "margin goals: no margin report"
  }
  set goals {}
  foreach report $reports {
    set file [open $report]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {![regexp {^worst\t-?[0-9.]+$} [lindex $lines 0]]} {
      error "margin report $report: no worst slack on its first line"
    }
    foreach line [lrange $lines 1 end] {
      lassign [split $line \t] endpoint slack
      if {$endpoint eq "" || ![string is double -strict $slack]} {
        error "margin report $report: line not understood: $line"
      }
      set pins [get_pins -quiet $endpoint]
      if {![llength $pins]} {
        puts "margin goals: $endpoint is no cell pin, left as it is ($slack ps in $report)"
        continue
      }
      set goal [expr {[get_property $pins slack_$side] + $margin - $slack + 0.5}]
      if {![dict exists $goals $endpoint] || $goal > [dict get $goals $endpoint]} {
        dict set goals $endpoint $goal
      }
    }
  }
  puts "margin goals: [dict size $goals] endpoints under the [expr {$side eq "max" ? "setup" : "hold"}] margin"
  return $goals
}

# Port budgets are referenced to the register nearest the mean clock arrival. Sign-off picks it at FF alone, and this
# two-corner session the one nearest both means, which can be clocked several ps later at FF (8 ps on swap-2) and
# then shows that much more hold on every port path of its clock. The lead over the FF mean, in ps, for each clock.
proc port_reference_leads {} {
  set leads {}
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),} $key -> clock
    lassign [clock_arrival $::clock_arrival::chosen($key) fast] early late
    set lead [expr {($early + $late) / 2.0 - [mean_clock_arrival $clock fast]}]
    puts [format "port reference %s: %.1f ps from the FF mean" [sta::get_full_name $::clock_arrival::chosen($key)] $lead]
    dict set leads $clock $lead
  }
  return $leads
}

# Worst setup slack through a cell, its own inputs included for a register
proc setup_reserve {inst} {
  set slack [get_property [output_pin $inst] slack_max]
  if {[[$inst getMaster] isSequential]} {
    foreach pin [input_pins $inst] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}

# Worst hold slack at a register's data inputs, or a large number for a cell that has none
proc input_hold {inst} {
  set slack 1e9
  if {[[$inst getMaster] isSequential]} {
    foreach pin [input_pins $inst] {
      set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
  }
  return $slack
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && ![sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# CLOCK SPREAD
# Where the registers outside the offset groups spread over more than the target less the margin at SS, the clock
# gate or leaf buffer of the earliest ones takes the next slower flavour, one cell at a time. A swap stays only if it
# narrows the spread at SS, keeps it within the target at FF, and leaves the registers that it clocks their hold (or
# the hold target) and their setup reserve.
proc trim_early_sinks {clock plan limit margin hold_target reserve} {
  set slower {SL L L R}
  set sinks {}
  foreach pin [clock_sinks $clock] {
    if {[offset_group [get_full_name $pin] $plan] eq ""} {
      lappend sinks $pin
    }
  }
  set total 0
  set tried {}
  while {$total < 20} {
    lassign [sink_spread $sinks slow] low high order
    lassign [sink_spread $sinks fast] fast_low fast_high
    puts [format "clock spread: %.1f ps at SS, %.1f ps at FF" [expr {$high - $low}] [expr {$fast_high - $fast_low}]]
    if {$high - $low <= $limit - $margin} break
    set swapped 0
    foreach {pin arrival} $order {
      if {$arrival > $high - $limit + $margin} break
      set driver [clock_driver $pin]
      if {$driver eq "NULL" || $driver in $tried} continue
      lappend tried $driver
      if {![regexp {_(SL|L)$} [[$driver getMaster] getName] -> flavour]} continue
      set original [$driver getMaster]
      set twin [flavour_twin $original [dict get $slower $flavour]]
      if {$twin eq "NULL"} continue
      set registers [clocked_registers $driver]
      set before {}
      foreach inst $registers {
        lappend before [input_hold $inst] [setup_reserve $inst]
      }
      $driver swapMaster $twin
      update_arrivals
      set keep 1
      foreach inst $registers {held setup} $before {
        if {[input_hold $inst] < min($held, $hold_target) || [setup_reserve $inst] < min($setup, $reserve)} {
          set keep 0
        }
      }
      if {$keep} {
        lassign [sink_spread $sinks slow] new_low new_high
        lassign [sink_spread $sinks fast] new_fast_low new_fast_high
        set keep [expr {$new_high - $new_low < $high - $low &&
                        $new_fast_high - $new_fast_low <= max($fast_high - $fast_low, $limit - $margin)}]
      }
      if {$keep} {
        puts "clock spread: [$driver getName] to [$twin getName]"
        incr total
        set swapped 1
        break
      }
      $driver swapMaster $original
      update_arrivals
    }
    if {!$swapped} break
  }
  return $total
}

# Chains of the reconstruction loop group (clk_recon_loop_N_K, from the tree stage) whose registers land more than
# window ps from the plan, on the routed wires. A late chain takes SLVT and an early one RVT, a stage at a time from
# its last, and a swap stays only where it brings the chain nearer the plan and keeps the timing of its registers
# (hold at their inputs and outputs, setup through them) at its targets or where it was.
proc trim_recon_chains {plan window hold_target reserve} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_recon_loop_(\d+)_(\d+)$} [$inst getName] -> index stage]} {
      dict lappend chains $index [list $stage $inst]
    }
  }
  set target [expr {[common_arrival] + [dict get $plan recon_loop offset]}]
  set total 0
  dict for {index stages} $chains {
    set stages [lmap entry [lsort -integer -decreasing -index 0 $stages] {lindex $entry 1}]
    set sinks [net_sinks [[output_pin_iterm [lindex $stages 0]] getNet]]
    set registers [lmap iterm $sinks {$iterm getInst}]
    set error [expr {[mean [lmap iterm $sinks {sink_arrival $iterm}]] - $target}]
    if {abs($error) <= $window} continue
    set flavour [expr {$error > 0 ? "SL" : "R"}]
    foreach stage $stages {
      set original [$stage getMaster]
      set twin [flavour_twin $original $flavour]
      if {$twin eq "NULL" || $twin eq $original} continue
      set before {}
      foreach inst $registers {
        lappend before [expr {min([input_hold $inst], [get_property [output_pin $inst] slack_min])}] [setup_reserve $inst]
      }
      $stage swapMaster $twin
      update_arrivals
      set new_error [expr {[mean [lmap iterm $sinks {sink_arrival $iterm}]] - $target}]
      set keep [expr {abs($new_error) < abs($error)}]
      foreach inst $registers {held setup} $before {
        set hold [expr {min([input_hold $inst], [get_property [output_pin $inst] slack_min])}]
        if {$hold < min($held, $hold_target) || [setup_reserve $inst] < min($setup, $reserve)} {
          set keep 0
        }
      }
      if {!$keep} {
        $stage swapMaster $original
        update_arrivals
        break
      }
      puts [format "recon chain %s: %s to %s, %+.1f to %+.1f ps from plan" $index [$stage getName] [$twin getName] \
              $error $new_error]
      set error $new_error
      incr total
      if {abs($error) <= $window} break
    }
  }
  return $total
}

# Lowest and highest mean arrival in ps at a corner, and the pins with their arrivals from the earliest
proc sink_spread {sinks corner} {
  set order {}
  foreach pin $sinks {
    lassign [clock_arrival $pin $corner] early late
    if {$early eq "" || $late eq ""} {
      error "[get_full_name $pin] has no $corner arrival"
    }
    lappend order [list $pin [expr {($early + $late) / 2.0}]]
  }
  set order [concat {*}[lsort -real -index 1 $order]]
  return [list [lindex $order 1] [lindex $order end] $order]
}

# Instance driving the clock pin, or NULL at a port
proc clock_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clocked_registers {driver} {
  set registers {}
  foreach iterm [[[output_pin_iterm $driver] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc output_pin_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}
