# TIMING BY CORNER
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "TIMING %s %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# CLOCK TREES BY CORNER
proc report_clock_trees {} {
  foreach corner {slow fast} {
    puts "CLOCKS $corner"
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
  }
}

# THRESHOLD VOLTAGE MIX
# Taps, fillers and decaps carry no logic, so the share counts the other standard cells.
proc report_vt_share {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { dict incr counts $flavour }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "VT LVT %d RVT %d SLVT %d of %d cells, SLVT %.1f%%" [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}]]
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

proc count_cells {} {
  llength [[ord::get_db_block] getInsts]
}

# ROUTER MARKERS
proc count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
