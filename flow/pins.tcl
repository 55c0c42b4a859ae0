# Stream, APB, clocks, resets and scan go on the north edge, each lane's pixels on the south edge under its engine.
# Both edges keep clear of the macros that touch them. Positions inside each region follow placement.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set centre_x [expr {($core_left + $core_right) / 2.0}]

set pin_exclusions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - 1.0}]
  set x2 [expr {[$box xMax] / double($dbu) + 1.0}]
  if {[$box yMax] >= [$core yMax]} {
    lappend pin_exclusions -exclude [format "top:%.3f-%.3f" $x1 $x2]
  }
  if {[$box yMin] <= [$core yMin]} {
    lappend pin_exclusions -exclude [format "bottom:%.3f-%.3f" $x1 $x2]
  }
}

set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre_x - 80}] [expr {$centre_x + 80}]] \
  -pin_names [get_ports {rx_* link_clk link_rst_n}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre_x + 80}] [expr {$core_right - 10}]] \
  -pin_names [get_ports {apb_* apb_clk apb_rst_n}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$core_left + 10}] [expr {$centre_x - 80}]] \
  -pin_names [get_ports {scan_* test_mode core_rst_n}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $core_left $centre_x] -pin_names [get_ports pix0_*]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $centre_x $core_right] -pin_names [get_ports pix1_*]
# core_clk enters beside the rate-buffer pair, so that its trunk starts at the centre of the die.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$centre_x - 22.0}] $core_top] -pin_size {0.048 0.576} \
  -force_to_die_boundary
place_pins -hor_layers M6 -ver_layers M5 -min_distance 0.192 {*}$pin_exclusions
