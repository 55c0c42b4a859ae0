source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# Flops are counted at the area of their scan twin, which replaces them right after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was frozen with the RTL, from a starting utilization of 53%, and is taken as given here: the core is
# 5,051 sites by 758 rows inside a 1.08 um margin. The utilization that results is reported, not chosen.
set site_width 0.054
set row_height 0.27
set core_width [expr {5051 * $site_width}]
set core_height [expr {758 * $row_height}]
set core_area [expr {$core_width * $core_height}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" $core_width $core_height \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# MACROS
# Walls of line-buffer SRAMs stand flush with the west and east edges. The upper macro keeps its read-data pins
# at its foot and the lower one is flipped, so both read-data groups meet at the junction at mid-height.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set centre_x [snap [expr {($core_left + $core_right) / 2.0}] $site_width]
set junction_y [snap [expr {($core_bottom + $core_top) / 2.0}] $row_height]
set macro_width 16.72
set macro_height 84.0

# place_macro moves each macro by up to half a track to put its pins on track, so the lower macro of a wall is
# set one M4 pitch below the actual foot of the upper one.
proc place_sram {pattern x y orient} {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  return $inst
}

proc foot {inst} {
  return [expr {[[$inst getBBox] yMin] / double([[ord::get_db_block] getDefUnits])}]
}

set upper [place_sram *u_engine0*line_buffer*u_sram_a*u_macro $core_left $junction_y MY]
place_sram *u_engine0*line_buffer*u_sram_b*u_macro $core_left [expr {[foot $upper] - $macro_height - 0.048}] R180
set upper [place_sram *u_engine1*line_buffer*u_sram_a*u_macro [expr {$core_right - $macro_width}] $junction_y R0]
place_sram *u_engine1*line_buffer*u_sram_b*u_macro [expr {$core_right - $macro_width}] [expr {[foot $upper] - $macro_height - 0.048}] MX

# Rate buffers stand back to back on the centre line against the north edge, each facing its own engine.
place_sram *u_engine0*rate_buffer*u_macro [expr {$centre_x - $macro_width}] [expr {$core_top - $macro_height}] R0
place_sram *u_engine1*rate_buffer*u_macro $centre_x [expr {$core_top - $macro_height}] MY

# Reorder SRAMs stand on the south edge of each half with pins towards the wall. The first channel is shared
# by the wall's pin face and the reorder pin face, so it is twice the 12 um minimum.
set wall_channel 26.0
set reorder_channel 16.0
set reorder_a_x [snap [expr {$core_left + $macro_width + $wall_channel}] $site_width]
set reorder_b_x [snap [expr {$reorder_a_x + $macro_width + $reorder_channel}] $site_width]
place_sram *u_engine0*row_reorder*u_sram_a*u_macro $reorder_a_x $core_bottom R0
place_sram *u_engine0*row_reorder*u_sram_b*u_macro $reorder_b_x $core_bottom R0
place_sram *u_engine1*row_reorder*u_sram_a*u_macro [expr {$core_right - ($reorder_a_x - $core_left) - $macro_width}] $core_bottom MY
place_sram *u_engine1*row_reorder*u_sram_b*u_macro [expr {$core_right - ($reorder_b_x - $core_left) - $macro_width}] $core_bottom MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# Rows stop 2 um short of every macro (cut with the taps below). In front of each pin face, a 12 um channel
# is held at half density during global placement so that the pin escapes on M4 keep their tracks.
set halo 2.0
set pin_channel 12.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set region [list [expr {max($core_left, $x1 - $pin_channel)}] $y1 [expr {$x1 - $halo}] $y2]
  } else {
    set region [list [expr {$x2 + $halo}] $y1 [expr {min($core_right, $x2 + $pin_channel)}] $y2]
  }
  create_blockage -region $region -max_density 50
}

# PINS
# Table bus bits leave on M6 at the same height on both edges, spread over the full edge, so that each wire
# runs straight east over the walls.
set pitch_m6 0.064
set offset_m6 0.016
set west_pins {}
set east_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit == 128} {
    lappend west_pins fm_clk fm_rst_n
    lappend east_pins {} {}
  }
  lappend west_pins "fm_in_data\[$bit\]"
  lappend east_pins "fm_out_data\[$bit\]"
}
lappend west_pins fm_in_valid
lappend east_pins fm_out_valid
set die_top [expr {$core_height + 2 * $margin}]
set die_right [expr {$core_width + 2 * $margin}]
set spacing [expr {($die_top - 2 * $margin) / [llength $west_pins]}]
for {set i 0} {$i < [llength $west_pins]} {incr i} {
  set y [expr {$margin + ($i + 0.5) * $spacing}]
  set y [expr {$offset_m6 + round(($y - $offset_m6) / $pitch_m6) * $pitch_m6}]
  place_pin -pin_name [lindex $west_pins $i] -layer M6 -location [list 0 $y] -pin_size {0.2 0.032} -force_to_die_boundary
  if {[lindex $east_pins $i] ne ""} {
    place_pin -pin_name [lindex $east_pins $i] -layer M6 -location [list $die_right $y] -pin_size {0.2 0.032} -force_to_die_boundary
  }
}

source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# REPORT
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set report [open $flow_out/reports/floorplan.txt w]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "cell_area_um2 %.1f" $std_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $flow_out/reports/floorplan.txt]

write_db $flow_out/2_1_floorplan.odb.part
file rename -force $flow_out/2_1_floorplan.odb.part $flow_out/2_1_floorplan.odb
