source $env(FLOW_DIR)/read_corners.tcl
source $env(FLOW_DIR)/reports.tcl
source $env(LAYOUT_HOOKS)
read_db $env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILLERS
filler_placement $env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# EVERY ROW FILLED
# Each row's sites must be covered exactly by the cells standing in it, taps and fillers included.
set covered [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set widths [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr widths [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {y width} $widths {
  set filled [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
  if {$filled != $width} {
    puts "Error: rows at y [expr {$y / double($dbu)}] um have [expr {$width - $filled}] dbu uncovered"
    incr gaps
  }
}
puts "ROWS [dict size $widths] row lines, $gaps with gaps"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { error "$unconnected supply pins are unconnected" }
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ROUTING AFTER FILL
check_routes $env(OUT_DIR)/drc_fill.rpt
puts "ROUTE violations [count_markers $env(OUT_DIR)/drc_fill.rpt]"
report_vt_share

write_db $env(OUT_DIR)/$env(DESIGN_NAME).odb
write_def $env(OUT_DIR)/$env(DESIGN_NAME).def
write_verilog $env(OUT_DIR)/$env(DESIGN_NAME).v
