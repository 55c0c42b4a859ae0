# Reading the figures that backend_figures.tcl writes, for the checks beside it

proc argument {index default} {
  global argv
  return [expr {[llength $argv] > $index ? [lindex $argv $index] : $default}]
}

proc fail {check message} {
  puts "FAIL $check: $message"
  exit 1
}

proc pass {check message} {
  puts "PASS $check: $message"
  exit 0
}

proc read_csv {path check} {
  if {![file exists $path]} {
    fail $check "no file $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set header [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != [llength $header]} {
      fail $check "malformed line in $path: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    fail $check "$path has no rows"
  }
  return $rows
}

proc read_pairs {path check} {
  if {![file exists $path]} {
    fail $check "no file $path"
  }
  set channel [open $path]
  set pairs {}
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] == 2} {
      dict set pairs {*}$line
    }
  }
  close $channel
  return $pairs
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Midway between early and late arrival, as the port budgets count it
proc nominal {row} {
  return [expr {([dict get $row early_ps] + [dict get $row late_ps]) / 2.0}]
}

# Mean arrival of the core_clk registers outside the offset groups at a corner
proc common_arrival {rows corner check} {
  set values {}
  foreach row $rows {
    if {[dict get $row clock] eq "core_clk" && [dict get $row corner] eq $corner &&
        [dict get $row kind] eq "register" && [dict get $row group] eq ""} {
      lappend values [nominal $row]
    }
  }
  if {![llength $values]} {
    fail $check "no core_clk register outside the offset groups at $corner"
  }
  return [mean $values]
}
