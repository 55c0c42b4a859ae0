source [file join [file dirname [info script]] func_clocks.tcl]

# TEST CONTROL
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode, which holds the scan outputs low.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] func_ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
