# Extraction of a routed database into the timer.
# extract_parasitics alone fills the database's RC network but annotates nothing in the timer, which then times
# every wire as ideal; the network is written as SPEF and read back at each corner. ASAP7 has one set of
# extraction rules, so both corners read the same file.

# The tree stage names a buffer's output net after the buffer. A SPEF name map cannot tell a net from an instance
# of the same name, and such nets were left partly unannotated (948 nets on the routed database of run route-2),
# so they take a suffix first. The same names then stand in the final netlist.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "nets renamed: $renamed"
  return $renamed
}

# Number of drivers without parasitics, counted from the timer's own annotation report. A report that cannot be
# read is an error, not a zero.
proc unannotated_drivers {} {
  sta::with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "parasitic annotation report not understood: $text"
  }
  return [list $missing $partial]
}

# Extract, write SPEF to the given file and annotate each corner of the session (one unnamed corner when the list
# is empty). Fails if more than the given number of drivers stay without parasitics: the 162 dummy loads of the
# register tree drive nothing, and ports and spare outputs have no wire either (224 on run route-2).
proc annotate_parasitics {spef {corners {slow fast}} {allowed 400}} {
  global platform
  rename_instance_nets
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no SPEF written to $spef"
  }
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  lassign [unannotated_drivers] missing partial
  puts "parasitics: $missing drivers unannotated, $partial partially"
  if {$missing + $partial > $allowed} {
    error "parasitics: $missing drivers unannotated and $partial partially, more than $allowed"
  }
}

# Signal nets of two or more pins that carry no wire. The detailed router leaves a net without guides unrouted and
# says nothing, and two split clock leaves of run eco-2 stayed open that way.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}
