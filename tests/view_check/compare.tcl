if {[llength $argv] < 4} {
  puts stderr "usage: compare.tcl MODES CORNERS REPORT FIGURES..."
  exit 2
}
lassign $argv modes corners report
set inputs [lrange $argv 3 end]
source [file join [file dirname [info script]] groups.tcl]

# BOUNDS
# Both sides are timed with the whole SDC. A model figure must never show more slack than the flat block, and a
# shortest clock latency must not be longer nor a longest one shorter. The models are written from the flat
# figures of every pin with 0.05 ps of margin, so anything beyond 1 ps of pessimism is an error of the model too.
set limit 1.0

# FIGURES
set values {}
foreach input $inputs {
  if {![file readable $input]} {
    puts "view_check: $input missing"
    puts "VIEW CHECK FAIL"
    exit 1
  }
  set file [open $input]
  gets $file header
  if {$header ne "mode,corner,source,group,figure,value"} {
    puts "view_check: $input has no header"
    puts "VIEW CHECK FAIL"
    exit 1
  }
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign $fields mode corner source group figure value
    if {[llength $fields] != 6 || $source ni {flat model reference} ||
        !($value eq "none" || [string is double -strict $value])} {
      puts "view_check: line not understood in $input: $line"
      puts "VIEW CHECK FAIL"
      exit 1
    }
    if {$source ne "reference"} {
      dict set values [list $mode $corner $group $figure] $source $value
    }
  }
  close $file
}

# COMPARISON
# The pessimism of a figure is how much worse the model reads it than the flat block, so a negative figure is
# optimistic. Slack and the shortest latency are worse when lower, the longest latency when higher.
set rows {}
set failed 0
set worst {}
foreach mode $modes {
  foreach corner $corners {
    set keys {}
    foreach {group direction patterns} $port_groups {
      lappend keys [list $group setup 1] [list $group hold 1]
    }
    foreach clock $block_clocks {
      lappend keys [list $clock latency_min 1] [list $clock latency_max -1]
    }
    foreach key $keys {
      lassign $key group figure sense
      set entry {}
      if {[dict exists $values [list $mode $corner $group $figure]]} {
        set entry [dict get $values [list $mode $corner $group $figure]]
      }
      set flat [expr {[dict exists $entry flat] ? [dict get $entry flat] : "missing"}]
      set model [expr {[dict exists $entry model] ? [dict get $entry model] : "missing"}]
      set pessimism ""
      if {$flat eq "none" && $model eq "none"} {
        set result pass
      } elseif {![string is double -strict $flat] || ![string is double -strict $model]} {
        set result FAIL
      } else {
        set pessimism [format %.2f [expr {$sense * ($flat - $model)}]]
        if {$pessimism < 0} {
          set result "FAIL optimistic"
        } elseif {$pessimism > $limit} {
          set result "FAIL pessimistic"
        } else {
          set result pass
        }
        foreach side {min max} {
          if {![dict exists $worst $mode $corner $side] ||
              ($side eq "min" ? $pessimism < [dict get $worst $mode $corner $side] :
                                $pessimism > [dict get $worst $mode $corner $side])} {
            dict set worst $mode $corner $side $pessimism
          }
        }
      }
      if {$result ne "pass"} {
        incr failed
      }
      lappend rows [list $mode $corner $group $figure $flat $model $pessimism $result]
    }
  }
}

# REPORT
set csv [open $report.csv w]
puts $csv "mode,corner,group,figure,flat_ps,model_ps,pessimism_ps,result"
set text [open $report.txt w]
puts $text [format "%-6s %-8s %-13s %-12s %9s %9s %10s  %s" mode corner group figure flat model pessimism result]
foreach row $rows {
  puts $csv [join $row ,]
  puts $text [format "%-6s %-8s %-13s %-12s %9s %9s %10s  %s" {*}$row]
}
puts $text "\nLeast and most pessimism (ps) per mode and corner"
dict for {mode by_corner} $worst {
  dict for {corner sides} $by_corner {
    puts $text [format "%-6s %-8s %8s %8s" $mode $corner [dict get $sides min] [dict get $sides max]]
  }
}
set verdict [expr {$failed ? "VIEW CHECK FAIL" : "VIEW CHECK PASS"}]
set summary "$failed of [llength $rows] figures optimistic, more than $limit ps pessimistic or missing"
puts $text "\n$summary\n$verdict"
close $csv
close $text
puts "view_check: $summary, see $report.txt"
puts $verdict
exit [expr {$failed ? 1 : 0}]
