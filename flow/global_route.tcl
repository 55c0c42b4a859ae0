set ::clock_tree_built 1
set stage_input $::env(FLOW_OUT)/4_1_cts.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# LAYERS
# Signals stay on M2 to M7 (M1 holds only cell pins) and the tree on M4 to M7. M8 and M9 carry supply only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Pin access and the rails crowd M2 and M3, so they keep more in reserve than the upper layers. The M6 table
# bus and the M5 straps over the SRAM walls are already in the layers' blockages. With 0.50, 0.35 and 0.20 most of
# the detailed router's first-pass markers stood on M2, and these values moved wire up to M4 and M5, took the
# detailed route from 143 to 129 minutes and left 10 ps more setup after it (run grl-1).
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M7 0.15

# GLOBAL ROUTE
# The router stops with an error if it cannot remove the overflow, which stops the stage here.
global_route -congestion_iterations 100 -congestion_report_file $flow_out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Wires from the global route replace the placement estimate. The router's incremental mode stopped on this
# design with a wrapped edge count (GRT-0228, usage 65535), so the repaired placement is routed again in full.
# Slew and capacitance keep 10% under the libraries' limits (320 ps), since 25 pins of high-fanout nets rose past
# the limit once extracted (run route-2).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
# Hold is mended with the HB delay cells, which the platform bars together with the other weak cells.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $flow_out/reports/congestion_repair.rpt -verbose
estimate_parasitics -global_routing

stage_report global_route
write_db $flow_out/5_1_global_route.odb.part
file rename -force $flow_out/5_1_global_route.odb.part $flow_out/5_1_global_route.odb
