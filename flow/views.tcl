set platform $::env(FLOW_HOME)/platforms/asap7
set flow_out $::env(FLOW_OUT)
set views $::env(VIEWS)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set design fonyod_dsc
file mkdir $views

# LIBRARIES
# The SDC of a mode is written with every corner loaded, as sign-off reads it. A timing model gets a session
# of its own corner, because with several corners loaded the fast model takes the slow clock-to-output.
# The SRAM has one Liberty view, which every corner reads.
set corners [expr {$corner eq "" ? {slow typical fast} : [list $corner]}]
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach name $corners {
  set tag [dict get {slow SS typical TT fast FF} $name]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2{11120,20122,20123}.lib*]] {
      read_liberty -corner $name $lib
    }
  }
  read_liberty -corner $name $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $flow_out/6_final.odb
source $platform/setRC.tcl

# NETLIST, ABSTRACT AND PARASITICS
# ASAP7 has one set of extraction rules, so the SPEF of every corner holds the same extraction.
if {$mode eq ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Supply layers in the abstract
  # The abstract obstructs M8 and M9 over the whole outline, across the M9 supply pins, and leaves the M8
  # straps out of the pins. Those two layers hold nothing but the straps, so the straps become pin shapes and
  # the two obstructions are dropped, which leaves the pins reachable and the rest of both layers free.
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set file [open $views/$design.lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  if {$start < 0 || [regsub -all {    LAYER M[89] ;\n(     RECT [^\n]*\n)+} $obstructions "" obstructions] != 2} {
    error "abstract: M8 and M9 obstructions not found"
  }
  set text [string range $text 0 [expr {$start - 1}]]$obstructions
  foreach name {VDD VSS} {
    set shapes "      LAYER M8 ;\n"
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        append shapes [format "        RECT  %.3f %.3f %.3f %.3f ;\n" [expr {[$box xMin] / $scale}] \
          [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        incr count
      }
    }
    set end "    END\n  END $name\n"
    if {!$count || [string first $end $text] < 0} {
      error "abstract: no M8 strap or no pin $name"
    }
    set text [string map [list $end "$shapes$end"] $text]
    puts "abstract: $name takes $count M8 straps"
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file $text
  close $file

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_slow.spef
  foreach name {typical fast} {
    file copy -force $views/${design}_slow.spef $views/${design}_$name.spef
  }
  exit
}

# MODE SDC
# Parasitics come first, so that the port delays refer to the same registers as at sign-off.
if {$corner eq ""} {
  foreach name $corners {
    read_spef -corner $name $views/${design}_$name.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  exit
}

# TIMING MODEL
# write_timing_model times the block with port delays, port loads and derating set aside, and it gives an output
# its late clock-to-output only. Its model is therefore kept as a frame of pins and arcs, every value in it is
# measured again on the block timed with the whole SDC, and two libraries are written from it. The early one
# differs from the late one only in its clock-to-output tables. Every figure is measured before the frame is
# written, because once write_timing_model has run, the session reads the arrival at an output early (681.6
# against 689.3 ps at fm_out_data[13], func at SS).
read_sdc $views/${design}_$mode.sdc
read_spef $views/${design}_$corner.spef
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# PORT DRIVERS
# Every value counts from the pins of the block without the SDC's port drivers, because the parent times its own
# driver into the pin capacitance of the model. That delay into a lumped capacitance is taken from the driver's
# Liberty table here, and the rest of what the flat block reads from the port to its first load stays in the
# model, since a long port wire adds as much again (12 ps on scan_in[0] at FF, early).
set file [open $views/${design}_$mode.sdc]
set sdc [read $file]
close $file
set pattern {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise (\S+) -input_transition_fall (\S+) \[get_ports \{([^\}]+)\}\]$}
set drivers {}
foreach {line cell pin rise fall name} [regexp -all -inline -line $pattern $sdc] {
  dict set drivers $name [list $cell $pin $rise $fall]
}

# Linear interpolation and extrapolation along a table's index, as a table of one axis is read
proc table_value {index values x} {
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Delay tables of each driver cell, by output edge, from the first timing group of its output pin
set tables {}
foreach cell_pin [lsort -unique [lmap {name driver} $drivers {lrange $driver 0 1}]] {
  lassign $cell_pin cell pin
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_nldm_*.lib*] {
    set file [open $lib rb]
    set text [read $file]
    close $file
    if {[string match *.gz $lib]} {
      set text [zlib gunzip $text]
    }
    set start [string first "cell ($cell)" $text]
    if {$start >= 0} break
  }
  if {$start < 0 || [set start [string first "pin ($pin)" $text $start]] < 0} {
    error "model: no Liberty cell $cell with pin $pin"
  }
  foreach edge {rise fall} {
    set body [string range $text [string first "cell_$edge (" $text $start] end]
    if {![regexp {index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^)]+)\);} $body -> slews caps rows]} {
      error "model: delay table of $cell not understood"
    }
    set rows [lmap row [regexp -all -inline {"[^"]+"} $rows] {lmap x [split [string trim $row {"}] ,] {string trim $x}}]
    set slews [lmap x [split $slews ,] {string trim $x}]
    set caps [lmap x [split $caps ,] {string trim $x}]
    dict set tables $cell $edge [list $slews $caps $rows]
  }
}

# Delay of a port's SDC driver into the total capacitance of its net at min or max delays, derated as the cells.
# As OpenSTA does for a driving cell, only what the load adds to the cell's delay counts.
proc driver_delay {name delay edge} {
  global drivers tables capacitance derate
  if {![dict exists $drivers $name]} {
    return 0.0
  }
  lassign [dict get $drivers $name] cell pin rise fall
  lassign [dict get $tables $cell $edge] slews caps rows
  set cap [lindex [dict get $capacitance $name] [expr {$delay eq "max"}]]
  set slew [expr {$edge eq "rise" ? $rise : $fall}]
  set loaded [lmap row $rows {table_value $caps $row $cap}]
  set unloaded [lmap row $rows {table_value $caps $row 0.0}]
  return [expr {$derate($delay) * ([table_value $slews $loaded $slew] - [table_value $slews $unloaded $slew])}]
}

# INPUT CAPACITANCE
# The cells' pin capacitance has a range, and the flat block loads a port driver with the low end at min delays.
# The early library takes the low total of each input net and the late one the high total.
set capacitance {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  sta::with_output_to_variable text [list report_net -digits 4 $name]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "model: net report of $name not understood:\n$text"
  }
  dict set capacitance $name [list $low [expr {$high eq "" ? $low : $high}]]
}

# SDC LOADS AND DERATING
# The clock-to-output tables take the block's own figure at the SDC load of the port, and their slope with load is
# derated as the cells that drive them.
set loads {}
foreach {line load name} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $sdc] {
  dict set loads $name $load
}
if {![regexp -line {^set_timing_derate -early (\S+)$} $sdc -> derate(min)] ||
    ![regexp -line {^set_timing_derate -late (\S+)$} $sdc -> derate(max)]} {
  error "model: no global derating in the SDC"
}

# CLOCK DRIVERS
set top [sta::top_instance]
set clocks {}
set driver {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  dict set clocks $port [get_name $clock]
  foreach delay {min max} {
    foreach edge {rise fall} {
      dict set driver [get_name $clock] $delay $edge [driver_delay $port $delay $edge]
    }
  }
}

# INPUT CHECKS
# The worst path from each pin, as write_timing_model forms it: data delay less clock latency plus the check for
# setup and recovery, and the reverse for hold.
set checks {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {[dict exists $clocks $name]} continue
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000 \
                        -endpoint_path_count 1] {
      set clock [get_name [$path_end target_clk]]
      switch -- [$path_end check_role] {
        setup -
        recovery {
          lassign {setup max min 1} check delay capture sign
        }
        hold -
        removal {
          lassign {hold min max -1} check delay capture sign
        }
        default {
          error "model: $name has a [$path_end check_role] check"
        }
      }
      set start [get_property [lindex [get_property $path_end points] 0] arrival]
      set data [expr {[$path_end data_arrival_time] * 1e12 - $start - [driver_delay $name $delay $edge]}]
      set latency [expr {[$path_end target_clk_delay] * 1e12 - [dict get $driver $clock $capture rise]}]
      set value [expr {$sign * ($data - $latency) + [$path_end margin] * 1e12}]
      set key [list $name $clock $check $edge]
      if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
        dict set checks $key $value
      }
    }
  }
}

# CLOCK TREE LATENCY
set tree {}
foreach clock [dict values $clocks] {
  sta::with_output_to_variable text [list report_clock_latency -clocks $clock -digits 4]
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\n(?:\[^\\n\]*\\n)*?\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency\\n" $text -> early late]} {
      error "model: clock $clock latency report not understood:\n$text"
    }
    dict set tree $clock min $edge [expr {$early - [dict get $driver $clock min $edge]}]
    dict set tree $clock max $edge [expr {$late - [dict get $driver $clock max $edge]}]
  }
}

# CLOCK TO OUTPUT
set outputs {}
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  foreach delay {min max} {
    foreach edge {rise fall} {
      dict set outputs $name $delay $edge [get_property [$top find_pin $name] arrival_${delay}_$edge]
    }
  }
}

# FRAME
set frame $views/${design}_${mode}_${corner}_frame.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $frame

# EARLY AND LATE LIBRARIES
# The model reproduces the flat figures, and each arc is moved 0.05 ps towards pessimism so that the figures,
# rounded to 0.01 ps, never read optimistic. A tool adds an output pin's own capacitance to the load of its
# table, so the flat figure stands at the SDC load plus that capacitance.
set guard 0.05
set file [open $frame]
set text [read $file]
close $file
set library(min) ""
set library(max) ""
set written {}
set pin ""
foreach line [split [string trimright $text \n] \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\S+);} $line -> type
  regexp {^\s*(rise|fall|cell_rise|cell_fall)(_constraint|_transition)?\(} $line -> table kind
  regexp {index_1\("([^"]+)"\)} $line -> index
  if {[regexp {^library \(} $line]} {
    foreach delay {min max} {
      append library($delay) "library (${design}_${mode}_${corner}_[dict get {min early max late} $delay]) \{\n"
    }
    continue
  }
  if {[regexp {^(\s*capacitance : )([0-9.]+);$} $line -> head own] && [dict exists $capacitance $pin]} {
    foreach delay {min max} value [dict get $capacitance $pin] {
      append library($delay) "$head[format %.4f $value];\n"
    }
    continue
  }
  if {![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail] || $kind eq "_transition"} {
    foreach delay {min max} {
      append library($delay) $line\n
    }
    continue
  }
  set edge [string map {cell_ ""} $table]
  switch -- $type {
    setup_rising -
    hold_rising {
      set key [list $pin [dict get $clocks $related] [string map {_rising ""} $type] $edge]
      if {![dict exists $checks $key]} {
        error "model: no path for the $type arc of $pin"
      }
      dict set written $key 1
      set value [format %.5f [expr {[dict get $checks $key] + $guard}]]
      foreach delay {min max} {
        append library($delay) "$head$value$tail\n"
      }
    }
    rising_edge {
      set clock [dict get $clocks $related]
      set index [lmap x [split $index ,] {string trim $x}]
      set values [lmap x [split $values ,] {string trim $x}]
      set at_load [table_value $index $values [expr {[dict get $loads $pin] + $own}]]
      foreach delay {min max} sign {-1 1} {
        set arrival [expr {[dict get $outputs $pin $delay $edge] - [dict get $driver $clock $delay rise] + $sign * $guard}]
        set table [lmap y $values {format %.5f [expr {$arrival + $derate($delay) * ($y - $at_load)}]}]
        append library($delay) "$head[join $table ,]$tail\n"
      }
    }
    min_clock_tree_path -
    max_clock_tree_path {
      set delay [string range $type 0 2]
      set value [dict get $tree [dict get $clocks $pin] $delay $edge]
      set value [format %.5f [expr {$value + ($delay eq "max" ? $guard : -$guard)}]]
      foreach delay {min max} {
        append library($delay) "$head$value$tail\n"
      }
    }
    default {
      error "model: arc $type of $pin not understood at: $line"
    }
  }
}
foreach key [dict keys $checks] {
  if {![dict exists $written $key]} {
    error "model: write_timing_model gave no arc for the path from [lindex $key 0] ([lrange $key 1 end])"
  }
}
foreach delay {min max} {
  set file [open $views/${design}_${mode}_${corner}_[dict get {min early max late} $delay].lib w]
  puts -nonewline $file $library($delay)
  close $file
}
file delete $frame
