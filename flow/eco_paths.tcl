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
