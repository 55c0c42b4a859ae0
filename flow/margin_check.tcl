# Endpoints under the timing margins, timed as sign-off times them: one mode and one corner in a session of its own,
# so that each port's reference register is the one nearest the mean arrival at that corner alone. A two-corner
# session read hold on the scan_in[0] port path 4.8 ps higher than sign-off on rebuild-1.
# Environment: FLOW_OUT, DATABASE, SPEF (extracted from the same wires), MODE, CORNER (slow for setup, fast for
# hold) and MARGIN_REPORT, the file written: a line "worst SLACK", then "ENDPOINT<tab>SLACK" for each endpoint
# under the margin, in ps.
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_out $::env(FLOW_OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# LIBRARIES OF ONE CORNER
set tag [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2{11120,20122,20123}.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(DATABASE)
source $platform/setRC.tcl

# PARASITICS BEFORE THE MODE
# The port delays refer to the register nearest the mean arrival, so the wires come first.
rename_instance_nets
read_spef $::env(SPEF)
lassign [unannotated_drivers] missing partial
if {$missing + $partial > 400} {
  error "parasitics: $missing drivers unannotated and $partial partially"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS UNDER THE MARGIN
set side [expr {$corner eq "slow" ? "max" : "min"}]
set margin [expr {$corner eq "slow" ? $setup_margin : $hold_margin}]
# The worst path of each path group, and the worst of those
set worst ""
foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  error "no constrained path in $mode at $corner"
}
set report [open $::env(MARGIN_REPORT) w]
puts $report [format "worst\t%.2f" $worst]
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint -slack_max $margin] {
  puts $report [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $report
puts [format "margin check %s %s: worst %s slack %.2f ps, %d endpoints under %.1f ps" $mode $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $count $margin]
