--- a/flow/eco_swap.tcl
+++ b/flow/eco_swap.tcl
@@ -36,9 +36,9 @@
 set hold_swaps [swap_for_hold [expr {$hold_margin + 1.0}] 10.0]
 
 # CLOCK SPREAD
-# The routed tree leaves core_clk within a few ps of its skew target, so the earliest registers are held back by
-# their clock cell's flavour, with 2 ps kept for the difference between this extraction and the figures'.
-set clock_swaps [trim_early_sinks core_clk $skew_plan $skew_limit 2.0 [expr {$hold_margin + 1.0}] 10.0]
+# Release 1.2's engineering change keeps release 1.1's clock tree as it is (the frozen clock_tree of its sign-off
+# configuration), so its swap stage makes no clock swaps.
+set clock_swaps 0
 
 } else {
 
