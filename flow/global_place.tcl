set stage_input $::env(FLOW_OUT)/2_3_pdn.odb
source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal M2-M7 -clock M2-M7

# Synthesis buffers go, and timing repair puts back what placement needs.
remove_buffers

# PLACEMENT WITHOUT PINS
# A first pass without pins lets the north and south pins settle against their logic.
set density 0.60
global_placement -skip_io -density $density
source [file join [file dirname [info script]] pins.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density

write_db $flow_out/3_0_global_place.odb.part
file rename -force $flow_out/3_0_global_place.odb.part $flow_out/3_0_global_place.odb
