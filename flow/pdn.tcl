source $env(FLOW_DIR)/read_design.tcl
read_db $env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails under the rows, M5 stitches north-south, M6 straps east-west and M7 straps north-south.
# Stacks from M7 straight to M1 would need M6 pads beside the M6 straps, which the spacing rules refuse, so
# the rails reach M5 first, below the M6 straps. The M5 stitches are narrow and take few signal tracks.
set core_area [$block getCoreArea]
set core_x [expr {[$core_area xMin] / double($dbu)}]
set core_y [expr {[$core_area yMin] / double($dbu)}]
set sram_top [expr {$core_y + 42.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $env(PDN_M5_PITCH) -offset 0.3

# STRAPS ON THE BUMP LATTICE
# Each net is fed at single points on M7, and the whole current of a bump first crosses the straps next to it.
# So every M6 and M7 pitch divides the bump pitch, and a strap of each net runs through every row and column
# of its own bumps. An odd count per pitch puts the VSS lines halfway between the VDD lines.
# M6 is densest over the SRAM row, where most of the current is drawn.
# North of the SRAM row the wider M6 straps go to the rail that the drop map shows weaker there.
proc first_line {origin pitch low} {
  expr {$origin - floor(($origin - $low) / $pitch) * $pitch}
}
set bump_pitch [expr {double($env(PDN_BUMP_PITCH))}]
set sram_pitch [expr {$bump_pitch / $env(PDN_M6_SRAM_LINES)}]
set m6_pitch [expr {$bump_pitch / $env(PDN_M6_LINES)}]
set m7_pitch [expr {$bump_pitch / $env(PDN_M7_LINES)}]
foreach net {VDD VSS} {
  lassign $env(PDN_${net}_BUMP) bump_x bump_y
  set sram_first [first_line $bump_y $sram_pitch [expr {$core_y + 0.4}]]
  set sram_straps [expr {int(($sram_top - $sram_first) / $sram_pitch) + 1}]
  add_pdn_stripe -grid core -layer M6 -nets $net -width $env(PDN_M6_SRAM_WIDTH) -pitch $sram_pitch \
    -offset [expr {$sram_first - $core_y}] -number_of_straps $sram_straps
  set m6_first [first_line $bump_y $m6_pitch [expr {$sram_first + ($sram_straps - 0.5) * $sram_pitch}]]
  add_pdn_stripe -grid core -layer M6 -nets $net -width $env(PDN_M6_${net}_WIDTH) -pitch $m6_pitch \
    -offset [expr {$m6_first - $core_y}]
  set m7_first [first_line $bump_x $m7_pitch [expr {$core_x + 0.4}]]
  add_pdn_stripe -grid core -layer M7 -nets $net -width $env(PDN_M7_${net}_WIDTH) -pitch $m7_pitch \
    -offset [expr {$m7_first - $core_x}]
}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 straps need a cut pitch above the default, or V6 spacing fails.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
# Local M5 straps cross the SRAMs' M4 supply stripes and reach the M6 straps above.
# No signal crosses the SRAMs on M5, so the straps are wide and close.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $env(MACRO_MASTER) -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width $env(PDN_SRAM_M5_WIDTH) -spacing 0.072 -pitch $env(PDN_SRAM_M5_PITCH) -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr unconnected
    }
  }
}
if {$unconnected} { error "$unconnected supply pins unconnected" }

# STRAP TRACK SHARE
# A track is taken where a strap, widened by its spacing and half a wire, covers its centre line.
proc strap_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set core [$block getCoreArea]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [lmap t [$grid getGridY] { expr {$t >= [$core yMin] && $t <= [$core yMax] ? $t : [continue]} }]
  } else {
    set tracks [lmap t [$grid getGridX] { expr {$t >= [$core xMin] && $t <= [$core xMax] ? $t : [continue]} }]
  }
  # A wide strap needs more room than the layer's single SPACING. Each strap's spacing is read from the
  # parallel run table at its width and length, and a layer without that table stops the stage.
  if {![$layer hasV55SpacingRules]} {
    error "$layer_name has no parallel run spacing table"
  }
  set wire [$layer getWidth]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          set low [$box yMin]
          set high [$box yMax]
          set length [$box getDX]
        } else {
          set low [$box xMin]
          set high [$box xMax]
          set length [$box getDY]
        }
        set width [expr {max($high - $low, $wire)}]
        set reach [expr {[$layer findV55Spacing $width $length] + $wire / 2.0}]
        lappend spans [list [expr {$low - $reach}] [expr {$high + $reach}]]
      }
    }
  }
  set taken 0
  foreach track $tracks {
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} { incr taken; break }
    }
  }
  set share [expr {100.0 * $taken / [llength $tracks]}]
  puts [format "STRAPS %s: %d of %d tracks, %.1f%%" $layer_name $taken [llength $tracks] $share]
  return $share
}
set over {}
foreach layer {M6 M7} {
  if {[strap_share $layer] > $env(PDN_STRAP_SHARE)} { lappend over $layer }
}
if {[llength $over]} {
  error "straps take more than $env(PDN_STRAP_SHARE)% of [join $over { and }] tracks"
}

# NOTHING ABOVE M7
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} { error "$net has a shape above M7" }
    }
  }
}

write_db $env(OUT_DIR)/pdn.odb
write_def $env(OUT_DIR)/pdn.def
