# West wall with its upper line-buffer SRAM left in R0: pins face the west edge and its read data sits away from the junction.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_engine0*line_buffer*u_sram_a*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
