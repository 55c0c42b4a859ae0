set ::clock_tree_built 1
set round [expr {[info exists ::env(SWAP_ROUND)] ? $::env(SWAP_ROUND) : "first"}]
set stage_input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "$::env(FLOW_OUT)/5_3_eco.odb"}]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] skew_plan.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] margins.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set name [expr {$round eq "first" ? "eco_swap" : "eco_swap_$round"}]

# Extraction drops the router's patches from the database in memory (a database written after it kept 3 of 196,264 on
# swap-1), so this session only chooses the swaps and lists them, and eco_swap_apply.tcl applies them to the database
# as routed. Swaps change no wire, so the later round reads the first round's extraction.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
if {$round eq "first"} {
  annotate_parasitics $flow_out/eco_swap_before.spef
} else {
  read_stage_parasitics $flow_out/eco_swap_before.spef
}
stage_report ${name}_before

if {$round eq "first"} {

# RECONSTRUCTION LOOP CHAINS
# The tree stage trims each chain on placement estimates. Chains that the route leaves more than 6 ps from the plan
# are brought back by flavour first, so that the timing swaps below see their clocks as they stay.
set recon_swaps [trim_recon_chains $skew_plan 6.0 [expr {$hold_margin + 1.0}] 10.0]
puts "eco swap: $recon_swaps reconstruction loop chain cells swapped"

# SWAPS ON THE ROUTED WIRES
# The ECO's re-route moves wires, and the paths it leaves under their targets are mended here by flavour alone, so
# the wires stay as routed. Setup and hold keep 1 ps over their margins, for the difference between this extraction
# and sign-off's.
set setup_swaps [swap_for_setup [expr {$setup_margin + 1.0}]]
set hold_swaps [swap_for_hold [expr {$hold_margin + 1.0}] 10.0]

# CLOCK SPREAD
# The routed tree leaves core_clk within a few ps of its skew target, so the earliest registers are held back by
# their clock cell's flavour, with 2 ps kept for the difference between this extraction and the figures'.
set clock_swaps [trim_early_sinks core_clk $skew_plan $skew_limit 2.0 [expr {$hold_margin + 1.0}] 10.0]

} else {

# SWAPS FOR THE MARGINS AS SIGN-OFF TIMES THEM
# The one-corner sessions of the first round list each endpoint under a margin with its slack there. In this session
# such an endpoint is given its present slack plus the shortfall, and 0.5 ps more.
set setup_goals [margin_goals [glob -nocomplain $flow_out/reports/margins_first_*_slow.txt] $setup_margin max]
set hold_goals [margin_goals [glob -nocomplain $flow_out/reports/margins_first_*_fast.txt] $hold_margin min]
set setup_swaps [expr {[dict size $setup_goals] ? [swap_for_setup 0.0 $setup_goals] : 0}]
set hold_swaps [expr {[dict size $hold_goals] ? [swap_for_hold_goals $hold_goals $hold_margin 10.0] : 0}]
set clock_swaps 0
set recon_swaps 0

}
puts "eco swap, $round round: $setup_swaps cells to SLVT for setup, $hold_swaps cells to a slower flavour for hold, $clock_swaps clock cells to a slower flavour for skew"
set list [open $flow_out/reports/${name}_list.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    puts $list [list [$inst getName] $master]
  }
}
close $list

# REPORTS
stage_report $name
set report [open $flow_out/reports/$name.txt a]
puts $report "setup_swaps $setup_swaps"
puts $report "hold_swaps $hold_swaps"
puts $report "clock_swaps $clock_swaps"
puts $report "recon_swaps $recon_swaps"
close $report
set stage_name $name
source [file join [file dirname [info script]] timing_report.tcl]
