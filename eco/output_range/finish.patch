--- a/flow/finish.tcl
+++ b/flow/finish.tcl
@@ -1,5 +1,6 @@
 set ::clock_tree_built 1
-set stage_input $::env(FLOW_OUT)/5_4_swap.odb
+# Release 1.2's engineering change finishes its own last stage's database (FINISH_INPUT), its late hold repair.
+set stage_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$::env(FLOW_OUT)/5_4_swap.odb"}]
 source [file join [file dirname [info script]] load.tcl]
 source [file join [file dirname [info script]] stage_report.tcl]
 set block [ord::get_db_block]
