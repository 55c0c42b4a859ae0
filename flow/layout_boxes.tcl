# Writes one line per placed instance (x1 y1 x2 y2 in um, and the unit it belongs to) for flow/layout_picture.py.
# DATABASE names the database and BOXES the output file.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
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
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match *TAP* [$master getName]] || [string match *FILL* [$master getName]] || [string match *DECAP* [$master getName]]} {
    continue
  } else {
    set unit other
    foreach {pattern group} $units {
      if {[string match $pattern $name]} {
        set unit $group
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
