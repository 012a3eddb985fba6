# CELLS CLEAR OF THE GRID'S V1 CUTS
# Flops and clock gates draw V1 cuts close to their rails. Where one stands within the deck's corner
# spacing (V1.S.3) of a V1 cut of the grid's via stacks, which the legalizer does not see, the cell is
# moved away from the stack, two sites more each round, and the rows are legalized around it.
proc grid_v1_cuts {} {
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set cuts [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        lassign [$box getViaXY] x y
        foreach cut [[$box getBlockVia] getBoxes] {
          if {[$cut getTechLayer] ne $v1} continue
          dict lappend cuts $y [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
            [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
        }
      }
    }
  }
  return $cuts
}

# ::cell_v1 holds, for each master, its V1 cuts near the rails as the kit's layouts draw them.
proc placed_v1_boxes {inst} {
  set master [$inst getMaster]
  if {![dict exists $::cell_v1 [$master getName]]} { return {} }
  set width [$master getWidth]
  set height [$master getHeight]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set boxes {}
  foreach cut [dict get $::cell_v1 [$master getName]] {
    lassign $cut lx ly ux uy
    switch [$inst getOrient] {
      R0 { lappend boxes [list [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]] }
      MX { lappend boxes [list [expr {$x + $lx}] [expr {$y + $height - $uy}] [expr {$x + $ux}] [expr {$y + $height - $ly}]] }
      MY { lappend boxes [list [expr {$x + $width - $ux}] [expr {$y + $ly}] [expr {$x + $width - $lx}] [expr {$y + $uy}]] }
      R180 { lappend boxes [list [expr {$x + $width - $ux}] [expr {$y + $height - $uy}] [expr {$x + $width - $lx}] [expr {$y + $height - $ly}]] }
    }
  }
  return $boxes
}

proc box_distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  expr {sqrt($dx * $dx + $dy * $dy)}
}

proc grid_via_conflicts {cuts spacing} {
  set conflicts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set boxes [placed_v1_boxes $inst]
    if {![llength $boxes]} continue
    set box [$inst getBBox]
    set rails [list [$box yMin] [$box yMax]]
    set side 0
    foreach rail $rails {
      if {![dict exists $cuts $rail]} continue
      foreach cut [dict get $cuts $rail] {
        if {[lindex $cut 2] < [$box xMin] - $spacing || [lindex $cut 0] > [$box xMax] + $spacing} continue
        foreach v1_box $boxes {
          if {[box_distance $v1_box $cut] < $spacing} {
            set side [expr {([lindex $cut 0] + [lindex $cut 2]) / 2 > ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
          }
        }
      }
    }
    if {$side} { lappend conflicts [list $inst $side] }
  }
  return $conflicts
}

proc on_fixed_cell {inst x} {
  set box [$inst getBBox]
  set x2 [expr {$x + [$box getDX]}]
  foreach other [[ord::get_db_block] getInsts] {
    if {![$other isFixed] || $other eq $inst || [[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMin] < $x2 && [$obox xMax] > $x} {
      return 1
    }
  }
  return 0
}

proc clear_grid_vias {spacing_um rounds} {
  set block [ord::get_db_block]
  set spacing [expr {round($spacing_um * [$block getDbUnitsPerMicron])}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set cuts [grid_v1_cuts]
  for {set round 1} {$round <= $rounds} {incr round} {
    set conflicts [grid_via_conflicts $cuts $spacing]
    puts "GRID VIAS round $round: [llength $conflicts] cells within $spacing_um um of a grid V1 cut"
    if {![llength $conflicts]} { return 0 }
    # The moved cells hold their new places while the legalizer makes room around them.
    # A step onto a fixed cell (a tap or a spare) is tried the other way; failing both, the legalizer moves it.
    set moved {}
    foreach conflict $conflicts {
      lassign $conflict inst side
      set box [$inst getBBox]
      set x [$box xMin]
      foreach direction [list $side [expr {-$side}]] {
        set step [expr {2 * $round * $direction * $site_width}]
        if {![on_fixed_cell $inst [expr {$x + $step}]]} {
          $inst setLocation [expr {$x + $step}] [$box yMin]
          $inst setPlacementStatus FIRM
          lappend moved $inst
          break
        }
      }
    }
    detailed_placement
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }
  }
  set left [llength [grid_via_conflicts $cuts $spacing]]
  puts "GRID VIAS $left cells left within $spacing_um um of a grid V1 cut"
  return $left
}
