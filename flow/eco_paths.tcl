source $env(FLOW_DIR)/read_corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $env(SPEF)
}

# PATHS THROUGH THE CHANGE
# Every pin of a cell that the ECO connected, from its map report.
set pins {}
foreach name [split [string trim [read [open $env(ECO_CELLS)]]] "\n"] {
  if {$name eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    lappend pins $pin
  }
}
puts "ECO PATHS through [llength $pins] pins"
foreach corner {slow fast} {
  foreach check {max min} {
    report_checks -path_delay $check -corner $corner -through $pins -group_path_count 5 -format end
    report_checks -path_delay $check -corner $corner -through $pins -digits 1
  }
}

# REGISTERS BEHIND THE CHANGE
# A pin moved onto a tie starts no path, so the registers that the changed cells feed are timed as endpoints.
set endpoints [get_fanout -from $pins -endpoints_only -flat -trace_arcs all]
set names {}
foreach endpoint $endpoints {
  lappend names [get_full_name $endpoint]
}
puts "ECO ENDPOINTS [llength $endpoints] endpoints: [lsort $names]"
foreach corner {slow fast} {
  foreach check {max min} {
    report_checks -path_delay $check -corner $corner -to $endpoints -group_path_count 5 -format end
    report_checks -path_delay $check -corner $corner -to $endpoints -digits 1
  }
}
