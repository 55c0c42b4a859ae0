set stage_input $::env(FLOW_OUT)/3_0_global_place.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS AND TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block. Each load gets its own.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# Port buffers start on the die edge, some over the SRAM walls, and the tie cells and scan output gates
# start on their loads. Every cell added so far is unplaced, and an incremental pass places it among the others.
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}
global_placement -incremental -routability_driven -density 0.60

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
report_design_area

write_db $flow_out/3_1_stitch.odb.part
file rename -force $flow_out/3_1_stitch.odb.part $flow_out/3_1_stitch.odb
