source [file join [file dirname [info script]] func_clocks.tcl]
source [file join [file dirname [info script]] func_ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]

# TEST CONTROL
# Scan enable and test mode are held by case analysis in every signed-off mode. The flow leaves them free so that
# shift paths get hold repair, and does not time their own fanout, which would cross into every clock.
set_false_path -from [get_ports {scan_en test_mode}]
