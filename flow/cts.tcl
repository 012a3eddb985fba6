source $env(FLOW_DIR)/read_corners.tcl
source $env(FLOW_DIR)/reports.tcl
source $env(LAYOUT_HOOKS)
read_db $env(IN_DB)
read_sdc $env(SDC_FILE)
source $env(KIT_DIR)/set_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [count_cells]

# FLOW CONSTRAINTS
# Shift paths get hold repair too, so the scan enable is freed from the functional case analysis.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set_dont_use $env(SLVT_CELLS)

# PORT BUFFERS
# Each switching port meets one buffer of its own, so the chip sees a known cell at every pin.
buffer_ports -inputs -outputs -buffer_cell $env(PORT_BUFFER)

# SRAM CLOCK GATES OFF THE NET
# Each SRAM's clock comes through a gate of its own. The tree builder would give the gates' macros a tree
# of their own, clocked well ahead of their flops, so each gate's clock pin leaves the net here and joins a
# register leaf of the same tree afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $env(MACRO_MASTER)} continue
  set macro_pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$macro_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: its clock pin is not driven by a clock gate"
  }
  set gate_pin [$gate findITerm CLK]
  lappend sram_gates [list $gate_pin $macro_pin [[$gate_pin getNet] getName]]
  $gate_pin disconnect
}

# CLOCK TREES
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
build_clock_trees $env(CTS_ROOT_BUFFER) $env(CTS_BUFFERS) $env(CTS_MAX_SKEW)
report_cts -out_file $env(OUT_DIR)/cts.rpt

# SRAM CLOCK GATES ON THE REGISTER TREE
# Each gate stands beside its macro's pin and takes the net one level above the register leaf whose
# driver is nearest. The gate and the macro's 25 fF clock pin are slower than a leaf buffer and its
# registers, so a gate in a leaf driver's place put the macros 11 to 23 ps behind the latest register
# at SS, over the 50 ps skew bound of the 1 GHz grade; one buffer up they fall among the registers.
# An inverter above the leaf is not crossed, so the macro keeps the registers' phase.
proc register_leaves {root_name} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} { lappend leaves $net }
  }
  return $leaves
}
# The synthesized gate drives the macro's 25 fF clock pin at 0.35 ns of slew at SS, so a
# stronger one of the same function takes its place.
set gate_master [[ord::get_db] findMaster $env(SRAM_CLOCK_GATE)]
foreach entry $sram_gates {
  lassign $entry gate_pin macro_pin root_name
  set box [$macro_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [register_leaves $root_name] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set box [[$driver getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  set gate [$gate_pin getInst]
  if {$best eq ""} { error "no register leaf below $root_name for [$gate getName]" }
  set feed [[[$best getInst] findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $gate_pin connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate swapMaster $gate_master
  $gate setLocation $pin_x [expr {$pin_y + round(1.0 * $dbu)}]
  $gate setPlacementStatus PLACED
  puts [format "SRAM CLOCK %s through %s from %s, %.1f um from that leaf's driver" [[$macro_pin getInst] getName] \
    [$gate getName] [$feed getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# The SRAM gates joined after the tree was balanced, so it is evened out again with them as sinks.
balance_clock_trees $env(CTS_MAX_SKEW)

# A TREE FOR EVERY CLOCK
# The tree builder may leave a clock of ten registers or fewer on its port net, so such a net gets a buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks} {
      puts "CLOCK [get_name $clock]: $sinks sinks on the port net, buffered"
      insert_buffer -net [$net getName] -buffer_cell $env(CTS_ROOT_BUFFER) -buffer_name [get_name $clock]_root_buffer \
        -net_name [get_name $clock]_root
    } else {
      puts "CLOCK [get_name $clock]: port net drives the tree alone"
    }
  }
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets follow the mean register arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_built

# REPAIR
repair_design
unset_dont_use $env(SLVT_CELLS)
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
source $env(FLOW_DIR)/port_hold.tcl
detailed_placement
source $env(CELL_V1)
source $env(FLOW_DIR)/grid_vias.tcl
clear_grid_vias $env(V1_CORNER_SPACING) 5
check_placement -verbose

# SCAN ENABLE TREE
set fanout 0
foreach iterm [[$block findNet scan_en] getITerms] {
  if {[$iterm isInputSignal]} { incr fanout }
}
if {$fanout > $env(SCAN_EN_FANOUT)} { error "scan_en drives $fanout pins without a buffer tree" }
puts "SCAN ENABLE: port net drives $fanout pins"

# RESULT
estimate_parasitics -placement
report_clock_trees
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $env(OUT_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $env(OUT_DIR)/hold_paths.rpt
report_corners cts
puts "CELLS [count_cells] after the tree and repair, [expr {[count_cells] - $cells_before}] added"
report_vt_share
report_design_area

write_verilog $env(OUT_DIR)/cts.v
write_db $env(OUT_DIR)/cts.odb
write_def $env(OUT_DIR)/cts.def
