# LIBRARIES, LAYOUT AND PARASITICS
# The slow corner alone, with extracted parasitics where SPEF is given and placement estimates otherwise.
read_lef $env(KIT_DIR)/lef/tech_m7.lef
foreach vt {lvt rvt slvt} {
  read_lef $env(KIT_DIR)/lef/cells_$vt.lef
}
read_lef $env(KIT_DIR)/lef/$env(MACRO_MASTER).lef
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(IN_DB)

set built [expr {$env(CLOCKS_BUILT) eq "1"}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC_FILE)
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$env(SPEF) ne ""} {
  read_spef $env(SPEF)
} else {
  source $env(KIT_DIR)/set_rc.tcl
  estimate_parasitics -placement
}

# FAILING ENDPOINTS
# Every setup endpoint under PATH_SLACK ps, with input pins so that each wire's delay stands on its own line.
set report $env(OUT_DIR)/paths_$env(PATH_TAG).rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $env(PATH_SLACK) \
  -fields {input_pin fanout} -digits 4 > $report
puts [format "PATHS %s setup WNS %.1f ps TNS %.1f ps, report %s" $env(PATH_TAG) [worst_slack -max] [total_negative_slack -max] $report]

# PORTS OF CLK
# Worst setup slack of each interface's inputs and outputs, beside the budgets of the grade.
foreach prefix {lv_ qp_ rq_ bs_} {
  set inputs [get_ports -quiet "${prefix}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${prefix}*" -filter "direction == output"]
  foreach side {input output} ports [list $inputs $outputs] {
    if {![llength $ports]} continue
    if {$side eq "input"} {
      set found [find_timing_paths -from $ports -path_delay max]
    } else {
      set found [find_timing_paths -to $ports -path_delay max]
    }
    if {![llength $found]} {
      error "no timed path at the $side ports $prefix*"
    }
    set path [lindex $found 0]
    puts [format "PORTS %s %s setup slack %.1f ps, %s to %s" $prefix $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
