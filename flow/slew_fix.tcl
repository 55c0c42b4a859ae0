# SLEW ON THE ROUTED WIRES
# Sign-off holds every pin to its Liberty limit (320 ps at the cells' pins; the SRAM's view gives 227 ps as its
# library default) at SS, TT and FF,
# on its own extraction of the routed wires. The ECO stage repairs slew before its route, on estimates with a 10%
# margin, and the routed wires can then carry a net past the limit. These procedures find such nets on an extraction
# of the routed database and mend them by their drivers, in the session of the hold stage (hold_fix.tcl).

# Share of each limit that the mended nets keep as margin
set slew_margin 0.05

# Output of a timer report as text. sta::with_output_to_variable evaluates its body inside its own procedure, where
# the caller's variables are unknown, and swallows the error that follows; here the command is evaluated in the
# caller's scope and an error is raised again.
proc report_text {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$command: $message"
  }
  return $text
}

# Pins of the timer's slew report whose slew is above the goal, that is their own Liberty limit less the margin, at
# the corner (SS or FF) where their slack is least: a dictionary of pin name and slew in ps. The report lists the
# pins of least slack first, each at its worse corner, so a listed pin that keeps its margin shows that the list
# reaches past every pin over its goal; if every listed pin is over its goal, the list may be cut off, and that is
# an error. A report line that is not understood is an error too. Ports have no Liberty limit and are not listed.
proc slew_over_goal {args} {
  global slew_margin
  set count 5000
  set text [report_text [list report_check_types -max_slew -max_count $count -digits 2 -no_line_splits {*}$args]]
  set misses {}
  set listed 0
  set kept 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
      error "slew report: line not understood: $line"
    }
    incr listed
    if {$slew > $limit * (1.0 - $slew_margin)} {
      dict set misses $pin $slew
    } else {
      set kept 1
    }
  }
  if {$listed >= $count && !$kept} {
    error "slew report: all $listed listed pins are over their goal, and more may follow"
  }
  return $misses
}

proc slew_misses {} {
  return [slew_over_goal]
}

# The nets of the pins in a dictionary of misses, by database net
proc miss_nets {misses} {
  set nets {}
  foreach pin [dict keys $misses] {
    set found [get_pins -quiet $pin]
    if {[llength $found]} {
      set net [[sta::sta_to_db_pin $found] getNet]
    } else {
      set port [[ord::get_db_block] findBTerm $pin]
      if {$port eq "NULL"} {
        error "slew: pin $pin not found"
      }
      set net [$port getNet]
    }
    if {$net eq "NULL"} {
      error "slew: pin $pin has no net"
    }
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# True when no pin of the named nets is above its goal at either corner
proc nets_within_goal {net_names} {
  foreach name $net_names {
    if {[dict size [slew_over_goal -net [get_nets $name]]]} {
      return 0
    }
  }
  return 1
}

# Larger sizes of a cell, with the same function and flavour and not barred, smallest area first
proc larger_sizes {master} {
  if {![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base whole part fast flavour]} {
    return {}
  }
  set drive [expr {$whole + ($part eq "" ? 0.0 : "0.[string range $part 1 end]")}]
  # Each corner has its own copy of a cell; the first found serves for the comparison of functions.
  set own [lindex [get_lib_cells -quiet */[$master getName]] 0]
  set found {}
  set seen {}
  foreach other [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $other]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {![regexp {^.+x(\d+)(p\d+)?f?_ASAP7_75t_} $name -> w p]} continue
    if {[string match {*x1p*} $name] || [string match {*xp*} $name] || [string match DFFHQx4* $name]} continue
    set size [expr {$w + ($p eq "" ? 0.0 : "0.[string range $p 1 end]")}]
    if {$size <= $drive || ![sta::equiv_cells $own $other]} continue
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate eq "NULL"} continue
    lappend found [list [expr {[$candidate getWidth] * [$candidate getHeight]}] $candidate]
  }
  set masters {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend masters [lindex $entry 1]
  }
  return $masters
}

# The nets that an instance's signal pins join
proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Mends one net: its driver takes the smallest larger size that brings every pin of the net and of the driver's
# input nets under the goal at both corners, while the driver's output keeps its hold slack at FF over the goal
# (or above what it had) and its setup slack at SS over the floor (or above what it had). Where no size does, the
# loads farther from the driver than the median take a BUFx4f of the driver's flavour at their centroid; its net has
# no extraction in this session and is judged after the route. Returns a list: what was done and the instance that
# moves, or an empty list for a net without a driving cell, for a clock net, whose slew the ECO stage mends, and for
# a net with fewer than two cell loads to split.
proc mend_slew_net {net index hold_goal setup_floor} {
  set db [ord::get_db]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return {}
  }
  set out [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
  set hold_before [get_property $out slack_min]
  set setup_before [get_property $out slack_max]
  set checked [list [$net getName]]
  foreach other [inst_nets $inst] {
    if {$other ne $net} {
      lappend checked [$other getName]
    }
  }
  foreach size [larger_sizes $master] {
    $inst swapMaster $size
    update_arrivals
    set hold [get_property $out slack_min]
    set setup [get_property $out slack_max]
    if {[nets_within_goal $checked] && ($hold >= $hold_goal || $hold >= $hold_before) &&
        ($setup >= $setup_floor || $setup >= $setup_before)} {
      return [list "[$inst getName] [$master getName] to [$size getName]" $inst]
    }
  }
  $inst swapMaster $master
  update_arrivals
  # Split: the farther half of the loads
  lassign [iterm_xy $driver] dx dy
  set loads {}
  foreach iterm [net_sinks $net] {
    lassign [iterm_xy $iterm] x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
  }
  set loads [lsort -real -index 0 $loads]
  if {[llength $loads] < 2} {
    return {}
  }
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set pins {}
  set xs {}
  set ys {}
  foreach entry $far {
    set iterm [lindex $entry 1]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
  set name slew_fix_$index
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$flavour -net [$net getName] -load_pins $pins \
    -buffer_name $name -net_name ${name}_net -location [list [mean $xs] [mean $ys]]
  set cell [[[[lindex $far 0 1] getNet] getFirstOutput] getInst]
  if {[$cell getName] ne $name} {
    $cell rename $name
  }
  update_arrivals
  return [list "[$net getName]: [llength $pins] of [llength $loads] loads behind $name (BUFx4f)" $cell]
}
