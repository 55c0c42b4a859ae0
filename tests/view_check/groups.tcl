# PORT GROUPS
# Name, direction and ports of each group. The resets are left out, because they carry no port delay and their
# paths are bounded by set_max_delay alone, and so are scan_en and test_mode, held by case analysis in both modes.
set port_groups {
  stream_in    input  {rx_data[*] rx_valid rx_sof}
  apb_in       input  {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}
  pixel_ready  input  {pix0_ready pix1_ready}
  table_in     input  {fm_in_data[*] fm_in_valid}
  scan_in      input  {scan_in[*]}
  stream_ready output {rx_ready}
  apb_out      output {apb_rdata[*] apb_ready apb_slverr}
  pixel_out    output {pix0_data[*] pix0_line[*] pix0_slice pix0_valid pix1_data[*] pix1_line[*] pix1_slice pix1_valid}
  table_out    output {fm_out_data[*] fm_out_valid}
  scan_out     output {scan_out[*]}
}
set block_clocks {core_clk link_clk fm_clk apb_clk}

# Worst setup and hold slack of each group, in ps, or "none" where no path is constrained
proc group_slacks {} {
  global port_groups
  set figures {}
  foreach {group direction patterns} $port_groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "group $group: no port matches $patterns"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst none
      foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.2f $worst]
      }
      lappend figures $group $check $worst
    }
  }
  return $figures
}

# Shortest and longest latency of each clock's rising edge, in ps, from report_clock_latency
proc clock_latencies {args} {
  global block_clocks
  set figures {}
  foreach clock $block_clocks {
    # The report runs at the global level, so the command is given whole.
    sta::with_output_to_variable text [list report_clock_latency -clocks $clock -digits 2 {*}$args]
    if {![regexp {rise -> rise\n(?:[^\n]*\n)*?\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> shortest longest]} {
      error "clock $clock: latency report not understood:\n$text"
    }
    lappend figures $clock latency_min $shortest $clock latency_max $longest
  }
  return $figures
}

proc write_figures {file mode corner source figures} {
  foreach {group figure value} $figures {
    puts $file "$mode,$corner,$source,$group,$figure,$value"
  }
}
