source $env(FLOW_DIR)/read_design.tcl
read_db $env(IN_DB)
read_sdc $env(SDC_FILE)
source $env(KIT_DIR)/set_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOW CONSTRAINTS
# The placer times shift paths too, so the scan enable is freed from the functional case analysis.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# SCAN FLOPS
source $env(FLOW_DIR)/scan_swap.tcl

# GLOBAL PLACEMENT
# The floorplan's regions hold each engine over its own SRAM pair and the merge at the bs_ pins, and the
# other units spread over the rest. The scan enable gets its own tree after stitching, so the placer's repairs leave it alone.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed 1

# REGIONS RELEASED
# Spares, scan-enable buffers, repair buffers and the clock tree belong to no unit. A region would keep
# them out of the engine columns, so the regions end with the global placement and legalization moves cells locally.
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SPARE CELLS
# Spares go in ahead of the chains, so their flops are stitched and join the scan-enable tree.
unset_dont_touch [get_nets scan_en]
source $env(FLOW_DIR)/spares.tcl

# SCAN CHAINS
source $env(FLOW_DIR)/scan_stitch.tcl

# SCAN ENABLE TREE
# Loads are clustered by place, a buffer at the centre of each cluster, level by level up to the port.
proc buffer_level {net loads level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_EN_BUFFER)]
  set fanout $::env(SCAN_EN_FANOUT)
  set keyed {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend keyed [list [expr {[$box xMin] / (20 * 1000)}] [$box yMin] $iterm]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set inputs {}
  for {set first 0} {$first < [llength $sorted]} {incr first $fanout} {
    set cluster [lrange $sorted $first [expr {$first + $fanout - 1}]]
    set index [llength $inputs]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set leaf [odb::dbNet_create $block "scan_en_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $leaf
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}
set scan_en [$block findNet scan_en]
set loads [lmap iterm [$scan_en getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set level 0
while {[llength $loads] > $env(SCAN_EN_FANOUT)} {
  set loads [buffer_level $scan_en $loads $level]
  puts "SCAN ENABLE: level $level has [llength $loads] buffers"
  incr level
}
global_connect

# LEGAL PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# MACROS
# Each SRAM must stand inside the core, on the manufacturing grid, fixed, and clear of every other SRAM.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro [$inst getName] is not fixed" }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      error "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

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

# TIMING AT SS
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $env(OUT_DIR)/check_setup.rpt
# The asynchronous resets carry only a set_max_delay, so they and the first stages behind them are expected here.
set expected $env(ASYNC_INPUTS)
foreach port $env(ASYNC_INPUTS) {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend expected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set report [open $env(OUT_DIR)/check_setup.rpt]
set unconstrained 0
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {[string match "  *" $line] && [string map {\\ {}} $name] ni [string map {\\ {}} $expected]} {
    puts "UNCONSTRAINED $name"
    incr unconstrained
  }
}
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $env(OUT_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $env(OUT_DIR)/hold_paths.rpt
puts [format "TIMING setup WNS %.1f ps TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "TIMING hold WNS %.1f ps" [worst_slack -min]]
report_design_area
if {$unconstrained} { error "constraints leave endpoints or ports unconstrained, see check_setup.rpt" }

write_verilog $env(OUT_DIR)/place.v
write_db $env(OUT_DIR)/place.odb
write_def $env(OUT_DIR)/place.def

# CONGESTION ESTIMATE
# A global route of the placed database, for judging the floorplan; the stage's outputs are already written.
global_route -congestion_report_file $env(OUT_DIR)/congestion.rpt -verbose
