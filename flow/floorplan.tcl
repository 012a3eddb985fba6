source $env(FLOW_DIR)/read_design.tcl
read_verilog $env(NETLIST)
link_design $env(DESIGN_NAME)
read_sdc $env(SDC_FILE)

# OUTLINE
source $env(FLOORPLAN_TCL)
source $env(KIT_DIR)/tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS
# The controller's SRAM stands west of the engines' pairs, and each engine's low half west of its high half.
proc sram_rank {name} {
  if {[regexp {^u_rc\.} $name]} { return 0 }
  if {[regexp {^g_eng\\?\[(\d+)\\?\]\..*u_ram_(lo|hi)\.} $name -> engine half]} {
    return [expr {1 + 2 * $engine + ($half eq "hi")}]
  }
  error "SRAM $name belongs to no known unit"
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $env(MACRO_MASTER)} {
    lappend srams [list [sram_rank [$inst getName]] $inst]
  }
}
if {[llength $srams] != [llength $sram_slots]} {
  error "[llength $srams] SRAMs for [llength $sram_slots] slots"
}
lassign $sram_halo halo_x halo_y
foreach entry [lsort -integer -index 0 $srams] slot $sram_slots {
  set inst [lindex $entry 1]
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  puts "SRAM [$inst getName] at $x $y $orient"
}

# CHANNEL MOUTHS
# Soft blockages keep the global placer from filling the channels, which the SRAM pins' wires need.
foreach box $channel_blockages {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# PLACEMENT REGIONS
# Each region's cells are one group, which the global placer keeps inside the region's box.
foreach entry $unit_regions {
  lassign $entry name pattern boxes
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { error "region $name holds no cells" }
  puts "REGION $name: $members cells in $boxes"
}

# TAPS
tapcell -distance $env(TAPCELL_DISTANCE) -tapcell_master $env(TAP_CELL_NAME) -endcap_master $env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Ports are ordered by group, bus and bit, and spread evenly on the layer's tracks within each group's span.
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name -1]
}
set die [$block getDieArea]
foreach group $pin_groups {
  lassign $group edge layer prefixes low high
  set ports {}
  foreach prefix $prefixes {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match "${prefix}*" $name] && ([string index $prefix end] eq "_" || $name eq $prefix)} {
        lappend matched [concat [port_key $name] [list $name]]
      }
    }
    if {![llength $matched]} { error "no port matches $prefix" }
    foreach port [lsort -index 1 -integer [lsort -index 0 $matched]] { lappend ports [lindex $port 2] }
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge eq "north"} {
    set origin [lindex [$grid getGridX] 0]
    set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
  } else {
    set origin [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
  }
  set first [expr {int(ceil(($low * $dbu - $origin) / double($pitch)))}]
  set last [expr {int(floor(($high * $dbu - $origin) / double($pitch)))}]
  set count [llength $ports]
  set step [expr {($last - $first) / max(1, $count - 1)}]
  if {$step < 2} { error "$count ports do not fit [expr {$last - $first + 1}] tracks of $layer on the $edge edge" }
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length [expr {4 * $width + 0.3}]
  set index $first
  foreach name $ports {
    set at [expr {($origin + $index * $pitch) / double($dbu)}]
    switch $edge {
      west { set location [list [expr {$length / 2}] $at] }
      east { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $at] }
      north { set location [list $at [expr {[$die yMax] / double($dbu) - $length / 2}]] }
    }
    if {$edge eq "north"} { set size [list $width $length] } else { set size [list $length $width] }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $step
  }
  puts "PINS $edge $layer $prefixes: $count on tracks $first to [expr {$index - $step}] every $step"
}

# REVISION TIE CELLS
# The ID register's revision bits stay one tie cell each, where a metal change can reconnect them.
set revision_ties [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match *u_revision.*u_tie [$inst getName]] ? $inst : [continue]}
}]
if {[llength $revision_ties] != 8} { error "found [llength $revision_ties] revision tie cells, not 8" }
foreach inst $revision_ties { $inst setDoNotTouch 1 }

# RESULT
report_design_area
write_db $env(OUT_DIR)/floorplan.odb
write_def $env(OUT_DIR)/floorplan.def
