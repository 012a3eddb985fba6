source $env(FLOW_DIR)/read_corners.tcl
source $env(FLOW_DIR)/reports.tcl
source $env(LAYOUT_HOOKS)
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source $env(KIT_DIR)/set_rc.tcl
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOW CONSTRAINTS
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
global_route -congestion_report_file $env(OUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
source $env(FLOW_DIR)/port_hold.tcl
detailed_placement
source $env(CELL_V1)
source $env(FLOW_DIR)/grid_vias.tcl
clear_grid_vias $env(V1_CORNER_SPACING) 5
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_route_repaired

# ANTENNAS
# The reduced technology LEF may carry no antenna rules, so the check is printed either way.
puts "ANTENNAS [check_antennas] nets before repair"
repair_antennas
puts "ANTENNAS [check_antennas] nets after repair"

# V1 KEEP-OUT AT THE GRID'S VIAS
# The kit's deck asks 30 nm corner to corner between V1 cuts, which the technology LEF does not state.
# Obstructions around the grid's V1 arrays hold the router's own V1 that far off, and go again after routing.
set v1 [[ord::get_db_tech] findLayer V1]
set margin [expr {round($env(V1_CORNER_SPACING) * $dbu) - [$v1 getSpacing]}]
set keepouts {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set cuts [lmap cut [[$box getBlockVia] getBoxes] { expr {[$cut getTechLayer] eq $v1 ? $cut : [continue]} }]
      if {![llength $cuts]} continue
      lassign [$box getViaXY] x y
      set x1 [tcl::mathfunc::min {*}[lmap cut $cuts { $cut xMin }]]
      set y1 [tcl::mathfunc::min {*}[lmap cut $cuts { $cut yMin }]]
      set x2 [tcl::mathfunc::max {*}[lmap cut $cuts { $cut xMax }]]
      set y2 [tcl::mathfunc::max {*}[lmap cut $cuts { $cut yMax }]]
      lappend keepouts [odb::dbObstruction_create $block $v1 [expr {$x + $x1 - $margin}] [expr {$y + $y1 - $margin}] \
        [expr {$x + $x2 + $margin}] [expr {$y + $y2 + $margin}]]
    }
  }
}
puts "V1 KEEP-OUT [llength $keepouts] grid via arrays"

# DETAILED ROUTE
detailed_route -output_drc $env(OUT_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
check_routes $env(OUT_DIR)/drc_check.rpt
puts "ROUTE violations [count_markers $env(OUT_DIR)/drc_check.rpt]"
check_placement -verbose
write_db $env(OUT_DIR)/route.odb
write_def $env(OUT_DIR)/route.def

# EXTRACTED TIMING
extract_parasitics -ext_model_file $env(KIT_DIR)/rcx_patterns.rules
write_spef $env(OUT_DIR)/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $env(OUT_DIR)/route.spef
}
report_clock_trees
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $env(OUT_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $env(OUT_DIR)/hold_paths.rpt
report_corners route
report_vt_share
report_design_area
