# Arrivals are searched only on demand, so a query follows an edit of the tree only after this
proc update_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# Early and late rising arrival of its clock at a pin, in ps, at one corner
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set time ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]} continue
      if {$path_corner ne $corner} continue
      set value [expr {[$path arrival] * 1e12}]
      if {$time eq "" || ($side eq "max" && $value > $time) || ($side eq "min" && $value < $time)} {
        set time $value
      }
    }
    $paths finish
    lappend times $time
  }
  return $times
}

# Clock pins of the registers and macros that a clock reaches, clock gates left out
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Offset group of a pin name in the skew plan, or an empty string
proc offset_group {name plan} {
  dict for {group entry} $plan {
    foreach pattern [dict get $entry pins] {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}
