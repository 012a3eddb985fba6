source $env(FLOW_DIR)/read_corners.tcl
source $env(FLOW_DIR)/reports.tcl
source $env(LAYOUT_HOOKS)
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source $env(KIT_DIR)/set_rc.tcl
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set cells_before [llength [$block getInsts]]

# EDITS
# The edits name only spare cells, freed cells, the loads that the change moves, and new nets.
set touched [dict create]
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
  odb::dbNet_create $block $name
}
proc eco_connect {inst_name pin net_name} {
  global touched
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  if {![$inst isPlaced] || [$inst getPlacementStatus] eq "NONE"} { error "$inst_name is not placed" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  # Spare cells and their tie nets are dont_touch from placement; a cell or tie net that the change takes is freed.
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}

global_route -start_incremental
source $env(ECO_EDITS)

# Every touched net loses its wires and is routed again; the rest keep theirs.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}
global_route -end_incremental
puts "ECO NETS [dict size $touched] nets touched: [lsort [dict keys $touched]]"

# DETAILED ROUTE
detailed_route -output_drc $env(OUT_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
check_routes $env(OUT_DIR)/drc_check.rpt
puts "ROUTE violations [count_markers $env(OUT_DIR)/drc_check.rpt]"
check_placement -verbose
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} { error "the ECO changed the cell count from $cells_before to $cells_after" }
puts "ECO CELLS $cells_after, none added"

# TIMING ON EXTRACTED WIRES
# One extraction, read into each corner, as after routing.
extract_parasitics -ext_model_file $env(KIT_DIR)/rcx_patterns.rules
write_spef $env(OUT_DIR)/$env(DESIGN_NAME).spef
foreach corner {slow fast} {
  read_spef -corner $corner $env(OUT_DIR)/$env(DESIGN_NAME).spef
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $env(OUT_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $env(OUT_DIR)/hold_paths.rpt
report_corners eco
report_vt_share

write_db $env(OUT_DIR)/$env(DESIGN_NAME).odb
write_def $env(OUT_DIR)/$env(DESIGN_NAME).def
write_verilog $env(OUT_DIR)/$env(DESIGN_NAME).v
