set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(VIEW_CHECK_OUT)
set design fonyod_dsc
source [file join [file dirname [info script]] groups.tcl]

# LIBRARIES
suppress_msg 1212
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2{11120,20122,20123}.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# BLOCK
# The routed block as handed off: netlist, the corner's parasitics and the mode's constraints.
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
sta::with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> missing] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "parasitic annotation report not understood: $text"
}
puts "parasitics: $missing drivers unannotated, $partial partially"
# Dummy loads of the register tree, ports and spare outputs have no wire (224 drivers on run eco-3).
if {$missing + $partial > 400} {
  error "parasitics: $missing drivers unannotated and $partial partially"
}

# WHOLE SDC
# The block is timed with the mode's SDC as it stands, port drivers and OCV derating included.
read_sdc $views/${design}_$mode.sdc
set file [open $out/flat_${mode}_$corner.csv w]
puts $file "mode,corner,source,group,figure,value"
write_figures $file $mode $corner flat [group_slacks]
write_figures $file $mode $corner flat [clock_latencies]

# REFERENCE PINS
# Port delays count from the clock arrival at a register of the block, the late one for a -max delay and the
# early one for a -min delay. The wrapper adds that arrival to its port delays, so it is written for every
# reference pin of the SDC.
set sdc [open $views/${design}_$mode.sdc]
set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc]]]
close $sdc
foreach option $pins {
  regexp {\{([^\}]+)\}} $option -> name
  set pin [get_pins $name]
  foreach delay {min max} {
    puts $file [format "%s,%s,reference,%s,%s,%.4f" $mode $corner $name $delay [get_property $pin arrival_${delay}_rise]]
  }
}
close $file
