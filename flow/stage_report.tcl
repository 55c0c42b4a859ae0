# Worst and total slack at both corners, and the cell area, into reports/STAGE.txt and the log
proc stage_report {stage} {
  global flow_out
  set lines {}
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      lappend lines [format "%s_wns_%s_ps %.1f" $check $corner [worst_slack -$side -corner $corner]]
      lappend lines [format "%s_tns_%s_ps %.1f" $check $corner [total_negative_slack -$side -corner $corner]]
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  lappend lines [format "cell_area_um2 %.1f" $area] "cells $count"
  set report [open $flow_out/reports/$stage.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
