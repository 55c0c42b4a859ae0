set out_dir $::env(SCAN_SHIFT_OUT)
file mkdir $out_dir
read_db $::env(SCAN_SHIFT_DB)
set block [ord::get_db_block]

# A case script changes the database here, before anything is written.
if {[info exists ::env(SCAN_SHIFT_CASE)] && $::env(SCAN_SHIFT_CASE) ne ""} {
  source $::env(SCAN_SHIFT_CASE)
}

write_verilog $out_dir/netlist.v

# CHAIN TRACE
# Each chain is followed backwards from its scan_out port, through buffers, inverters and the test-mode gate, from
# QN to SI of each scan flop, until it reaches a scan_in port. The inversions on the way give the expected polarity.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc port_behind {net} {
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set report [open $out_dir/chains.txt w]
set header [open $out_dir/chains.svh w]
set on_chain [dict create]
set broken 0

for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set inverts 0
  set start ""
  set fault ""
  while {$fault eq "" && $start eq ""} {
    if {$net eq "NULL"} {
      set fault "unconnected pin"
      break
    }
    set port [input_port $net]
    if {$port ne ""} {
      set start $port
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set fault "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set inverts [expr {!$inverts}]
      if {[dict exists $on_chain [$inst getName]]} {
        set fault "[$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
        break
      }
      dict set on_chain [$inst getName] $index
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverts [expr {!$inverts}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2* $master] && [port_behind [[$inst findITerm A] getNet]] eq "test_mode"} {
      set net [[$inst findITerm B] getNet]
    } elseif {[string match AND2* $master] && [port_behind [[$inst findITerm B] getNet]] eq "test_mode"} {
      set net [[$inst findITerm A] getNet]
    } else {
      set fault "reached [$inst getName] ($master) pin [[$driver getMTerm] getName]"
    }
  }
  if {$fault eq "" && $start ne "scan_in\[$index\]"} {
    set fault "starts at port $start"
  }
  if {$fault ne ""} {
    set broken 1
    puts $report "chain $index broken after $length flops from scan_out: $fault"
  } else {
    puts $report "chain $index length $length inverts $inverts"
  }
  puts $header "localparam int CHAIN${index}_LENGTH = $length;"
  puts $header "localparam bit CHAIN${index}_INVERTS = $inverts;"
}

# Every scan flop must sit on exactly one chain.
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
puts $report "scan flops $scan_flops, on chains [dict size $on_chain], on none [llength $off_chain]"
if {[llength $off_chain] > 0} {
  set broken 1
  puts $report "first flops on no chain: [lrange $off_chain 0 4]"
}
close $report
close $header
puts [exec cat $out_dir/chains.txt]

if {$broken} {
  puts "scan chain trace found faults, simulating anyway"
}
