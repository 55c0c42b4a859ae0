set stage_input $::env(FLOW_OUT)/3_1_stitch.odb
source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal M2-M7 -clock M2-M7

# LEGALIZATION
# The legalizer treats the half-density channels in front of the SRAM pin faces as hard blockages and stalls
# evicting their cells. Global placement has already held the channels at half density, so they go here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Clocks are still ideal here, so only setup is repaired. Hold waits for the tree.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $flow_out/3_2_place.odb.part

# REPORTS
set stage_name place
source [file join [file dirname [info script]] timing_report.tcl]
file rename -force $flow_out/3_2_place.odb.part $flow_out/3_2_place.odb
