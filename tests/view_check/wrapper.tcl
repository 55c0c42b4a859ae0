set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(VIEW_CHECK_OUT)
set flat $::env(VIEW_CHECK_FLAT)
set design fonyod_dsc
# A case may replace the model, whose name gives the early and the late library.
set model $views/${design}_${mode}_$corner.lib
source [file join [file dirname [info script]] groups.tcl]
if {[info exists ::env(VIEW_CHECK_CASE)] && $::env(VIEW_CHECK_CASE) ne ""} {
  source $::env(VIEW_CHECK_CASE)
}
set early [string map {.lib _early.lib} $model]
set late [string map {.lib _late.lib} $model]
puts "view_check: $mode $corner models [file tail $early] [file tail $late]"

# WRAPPER NETLIST
# Ports of the block from the header of its netlist, each tied to a wrapper port of the same name.
set netlist [open $views/$design.v]
set declarations {}
set inside 0
while {[gets $netlist line] >= 0} {
  if {[regexp "^module $design " $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations $direction [string trim $range] $name
  } elseif {$inside && [regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
    break
  }
}
close $netlist
if {[llength $declarations] == 0} {
  error "no port declarations found in $views/$design.v"
}
set names {}
set body {}
set connections {}
foreach {direction range name} $declarations {
  lappend names $name
  append body "  $direction $range $name;\n"
  lappend connections ".$name\($name\)"
}
set wrapper $out/wrapper_${mode}_$corner.v
set file [open $wrapper w]
puts $file "module ${design}_wrapper ([join $names {, }]);"
puts -nonewline $file $body
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

# ABSTRACT
# Outline, signal pins on M1 to M7, supply pins on M8 and M9 only, and obstructions over the outline on
# M1 to M7 and nowhere on M8 or M9.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "abstract: no block $design"
}
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $scale}]
set height [expr {[$master getHeight] / $scale}]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set pin_layers {}
set ports {}
foreach {direction range name} $declarations {
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  } else {
    lappend ports $name
  }
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  switch -- [$mterm getSigType] {
    POWER -
    GROUND {
      if {$layers ne {M8 M9}} {
        error "abstract: supply pin $name on $layers, not on M8 and M9"
      }
      dict lappend pin_layers supply {*}$layers
    }
    SIGNAL {
      if {$name ni $ports} {
        error "abstract: pin $name is no port of the netlist"
      }
      foreach layer $layers {
        if {$layer ni $signal_layers} {
          error "abstract: signal pin $name on $layer"
        }
        dict incr pin_layers $layer
      }
      set ports [lsearch -all -inline -not -exact $ports $name]
    }
    default {
      error "abstract: pin $name of type [$mterm getSigType]"
    }
  }
}
if {[llength $ports]} {
  error "abstract: [llength $ports] ports without a pin, such as [lindex $ports 0]"
}
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer in {M8 M9}} {
    error "abstract: obstruction on $layer"
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
}
foreach layer $signal_layers {
  if {$layer ni $covered} {
    error "abstract: $layer is not obstructed over the outline"
  }
}
set summary [open $out/abstract.txt w]
puts $summary [format "outline %.3f x %.3f um, class BLOCK" $width $height]
dict for {layer count} $pin_layers {
  if {$layer eq "supply"} {
    puts $summary "supply pins VDD and VSS on [lsort -unique $count]"
  } else {
    puts $summary "$count signal pins on $layer"
  }
}
puts $summary "obstructions over the outline on [lsort -unique $covered]"
close $summary

# MODELS
# The late model gives the max delays and the early one the min delays. The port drivers of the SDC come from
# the corner's buffer library, whose cells have no LEF here, which OpenROAD reports once for the library.
read_liberty -max $late
read_liberty -min $early
set tag [dict get {slow SS typical TT fast FF} $corner]
suppress_message ORD 2056
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_verilog $wrapper
link_design ${design}_wrapper
set model_pins [lmap pin [get_lib_pins */$design/*] {get_name $pin}]
foreach port [get_ports *] {
  if {[get_name $port] ni $model_pins} {
    error "model: no pin [get_name $port]"
  }
}

# REFERENCE ARRIVALS
set reference {}
set file [open $flat]
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 2] eq "reference"} {
    dict set reference [lindex $fields 3] [lindex $fields 4] [lindex $fields 5]
  }
}
close $file

# PORT CONSTRAINTS
# The mode's SDC, taken line by line, as the parent would apply it. A port delay measured from a register inside
# the block becomes one measured from the clock port, by the clock arrival at that register in the flat session.
# Derating of the SRAM refers to the inside of the block and is left out.
set file [open $views/${design}_$mode.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  regexp {^(\S+)} $line -> command
  set inside [regexp {get_(pins|cells|nets)} $line]
  switch -- $command {
    current_design {
      continue
    }
    set_timing_derate {
      if {![regexp {get_lib_cells} $line]} {
        eval $line
      }
      continue
    }
    create_clock -
    set_driving_cell -
    set_clock_uncertainty -
    set_propagated_clock -
    set_load -
    set_case_analysis -
    set_max_delay -
    set_min_delay -
    set_false_path -
    set_multicycle_path -
    set_input_delay -
    set_output_delay {
      set pattern {\s-reference_pin \[get_pins \{([^\}]+)\}\]}
      if {![regexp $pattern $line -> pin]} {
        if {$inside} {
          error "SDC line refers to the inside of the block: $line"
        }
        eval $line
        continue
      }
      regsub $pattern $line "" line
      if {[regexp {get_(pins|cells|nets)} $line] ||
          ![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)(\s.*)$} $line -> direction delay options]} {
        error "SDC line not understood: $line"
      }
      set sides {}
      foreach side {min max} {
        if {[regsub -all "\\s-${side}(?=\\s)" $options "" options]} {
          lappend sides $side
        }
      }
      if {![llength $sides]} {
        set sides {min max}
      }
      foreach side $sides {
        if {![dict exists $reference $pin $side]} {
          error "no $side arrival for reference pin $pin"
        }
        set arrival [dict get $reference $pin $side]
        set shifted [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        eval "$command $shifted -$side $options"
      }
    }
    default {
      error "SDC line not understood: $line"
    }
  }
}

# The models carry the block's own OCV, so the parent's derating must not reach their arcs.
foreach side {early late} {
  set_timing_derate -cell_delay -$side 1.0 [get_lib_cells */$design]
  set_timing_derate -cell_check -$side 1.0 [get_lib_cells */$design]
}

# FIGURES
set file [open $out/model_${mode}_$corner.csv w]
puts $file "mode,corner,source,group,figure,value"
write_figures $file $mode $corner model [group_slacks]
write_figures $file $mode $corner model [clock_latencies -include_internal_latency]
close $file
