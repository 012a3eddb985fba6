# SPARE CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# TILES
# Tiles divide the core evenly and are no larger than SPARE_TILE.
lassign $env(SPARE_TILE) tile_width tile_height
set columns [expr {int(ceil([$core dx] / ($tile_width * double($dbu)) - 1e-6))}]
set tile_rows [expr {int(ceil([$core dy] / ($tile_height * double($dbu)) - 1e-6))}]
set tile_dx [expr {[$core dx] / double($columns)}]
set tile_dy [expr {[$core dy] / double($tile_rows)}]

# REGISTERS BY CLOCK AND TILE
# Each clock's port net is followed through buffers, inverters and clock gates to the flops that it clocks.
set registers {}
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    dict set clock_nets $name [[$block findBTerm $name] getNet]
    set nets [list [dict get $clock_nets $name]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm GCLK] ne "NULL"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          set box [$inst getBBox]
          set column [expr {min($columns - 1, int(([$box xCenter] - [$core xMin]) / $tile_dx))}]
          set row [expr {min($tile_rows - 1, int(([$box yCenter] - [$core yMin]) / $tile_dy))}]
          dict incr registers "${column}_$row $name"
          dict incr registers $name
        }
      }
    }
  }
}
set main_clock ""
dict for {name net} $clock_nets {
  if {![dict exists $registers $name]} continue
  if {$main_clock eq "" || [dict get $registers $name] > [dict get $registers $main_clock]} { set main_clock $name }
}

# FREE ROW AREA
# Row segments are collected by their y and cut by fixed cells (taps, and macros with their halos) and by hard
# placement blockages. The open rows also leave out the soft blockages over the SRAM channels, the channel rows don't.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set hard {}
set soft {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend hard [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Row spans less the boxes, as sorted disjoint intervals by row y.
proc free_rows {row_spans boxes row_height} {
  set free {}
  dict for {y spans} $row_spans {
    set cuts {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y < $y2 && $y + $row_height > $y1} { lappend cuts [list $x1 $x2] }
    }
    set intervals {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_high <= $low || $cut_low >= $high} continue
        if {$cut_low > $low} { lappend intervals [list $low $cut_low] }
        set low [expr {max($low, $cut_high)}]
      }
      if {$high > $low} { lappend intervals [list $low $high] }
    }
    dict set free $y $intervals
  }
  return $free
}
set open_rows [free_rows $row_spans [concat $hard $soft] $row_height]
set channel_rows [free_rows $row_spans $hard $row_height]

# GROUP CONTENTS
set db [ord::get_db]
proc kind_of {master_name} {
  regexp {^([A-Z0-9]+?)x[0-9]} $master_name -> kind
  string tolower $kind
}
set gates {}
foreach entry $env(SPARE_GROUP) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spare cell $master_name is not in the libraries" }
  lappend gates [list $master $count]
}
set tie_master [$db findMaster $env(SPARE_TIE)]
set flop_master [$db findMaster $env(SPARE_FLOP)]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { set tie_output [$mterm getName] }
}
set scan_en [$block findNet scan_en]

# NEAREST FREE SPOT
# The lower-left corner of the spot in the free rows, wholly inside the box, whose centre lies nearest the box's
# centre, for a block of the given width and row count; empty where there is none.
proc nearest_spot {free x1 y1 x2 y2 width rows} {
  global core site_width row_height
  set centre_x [expr {($x1 + $x2) / 2.0}]
  set centre_y [expr {($y1 + $y2) / 2.0}]
  set best {}
  dict for {y intervals} $free {
    if {$y < $y1 || $y + $rows * $row_height > $y2} continue
    for {set above 1} {$above < $rows} {incr above} {
      set next_y [expr {$y + $above * $row_height}]
      set next [expr {[dict exists $free $next_y] ? [dict get $free $next_y] : {}}]
      set common {}
      foreach a $intervals {
        foreach b $next {
          set low [expr {max([lindex $a 0], [lindex $b 0])}]
          set high [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$high > $low} { lappend common [list $low $high] }
        }
      }
      set intervals $common
    }
    foreach interval $intervals {
      lassign $interval low high
      set low [expr {[$core xMin] + int(ceil(double(max($low, $x1) - [$core xMin]) / $site_width)) * $site_width}]
      set high [expr {[$core xMin] + int(floor(double(min($high, $x2) - [$core xMin]) / $site_width)) * $site_width}]
      if {$high - $low < $width} continue
      set x [expr {[$core xMin] + round(($centre_x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
      set x [expr {min(max($x, $low), $high - $width)}]
      set distance [expr {hypot($x + $width / 2.0 - $centre_x, $y + $rows * $row_height / 2.0 - $centre_y)}]
      if {![llength $best] || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
  }
  return $best
}

# GROUPS
set group_rows $env(SPARE_GROUP_ROWS)
set placed_groups 0
set kinds {}
set flops_by_clock {}
set spare_area 0
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile "${column}_$row"
    set x1 [expr {round([$core xMin] + $column * $tile_dx)}]
    set y1 [expr {round([$core yMin] + $row * $tile_dy)}]
    set x2 [expr {round([$core xMin] + ($column + 1) * $tile_dx)}]
    set y2 [expr {round([$core yMin] + ($row + 1) * $tile_dy)}]

    # Flops of each clock that has at least SPARE_FLOP_MIN_REGISTERS registers in the tile, else the main clock's.
    set clocks {}
    dict for {name net} $clock_nets {
      set count [expr {[dict exists $registers "$tile $name"] ? [dict get $registers "$tile $name"] : 0}]
      if {$count >= $env(SPARE_FLOP_MIN_REGISTERS)} { lappend clocks $name }
    }
    if {![llength $clocks]} { set clocks [list $main_clock] }
    set cells {}
    foreach gate $gates {
      lassign $gate master count
      for {set index 0} {$index < $count} {incr index} { lappend cells [list $master [kind_of [$master getName]]_$index ""] }
    }
    lappend cells [list $tie_master [kind_of [$tie_master getName]]_0 ""]
    set index 0
    foreach name $clocks {
      for {set flop 0} {$flop < $env(SPARE_FLOPS)} {incr flop} {
        lappend cells [list $flop_master [kind_of [$flop_master getName]]_$index $name]
        incr index
      }
    }

    # The cells are packed into SPARE_GROUP_ROWS abutting rows, widest first into the shortest row.
    set shelves [lrepeat $group_rows {}]
    set widths [lrepeat $group_rows 0]
    foreach cell [lsort -decreasing -command {apply {{a b} {expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $cells] {
      set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
      lset shelves $shortest [concat [lindex $shelves $shortest] [list $cell]]
      lset widths $shortest [expr {[lindex $widths $shortest] + [[lindex $cell 0] getWidth]}]
    }
    set width [tcl::mathfunc::max {*}$widths]

    # A tile whose only free rows lie in an SRAM channel puts its group there, beside the store registers that
    # the placer moved into the channel, which would otherwise be 40 to 50 um from a spare.
    set spot [nearest_spot $open_rows $x1 $y1 $x2 $y2 $width $group_rows]
    set where ""
    if {![llength $spot]} {
      set spot [nearest_spot $channel_rows $x1 $y1 $x2 $y2 $width $group_rows]
      set where ", in an SRAM channel"
    }
    if {![llength $spot]} {
      puts "SPARE GROUP: tile $tile skipped, no free row area"
      continue
    }
    lassign $spot group_x group_y distance

    # CELLS AND TIES
    set tie_net [odb::dbNet_create $block spare_${tile}_tie_lo]
    set names {}
    for {set shelf 0} {$shelf < $group_rows} {incr shelf} {
      set y [expr {$group_y + $shelf * $row_height}]
      set x $group_x
      foreach cell [lindex $shelves $shelf] {
        lassign $cell master suffix clock
        set name spare_${tile}_$suffix
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        dict incr kinds [lindex [split $suffix _] 0]
        if {$master eq $tie_master} {
          [$inst findITerm $tie_output] connect $tie_net
          lappend names $name
        } elseif {$master eq $flop_master} {
          # The flop hangs on the clock's port net, so the tree builder balances it with the other sinks.
          [$inst findITerm CLK] connect [dict get $clock_nets $clock]
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SE] connect $scan_en
          dict incr flops_by_clock $clock
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
          }
          lappend names $name
        }
      }
    }
    # The flops stay free of dont_touch, which would stop the tree builder at their clock pins.
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets [$tie_net getName]]
    puts [format "SPARE GROUP: tile %s at (%.2f, %.2f) um, %.2f um from the tile's centre, flops on %s%s" $tile \
      [expr {($group_x + $width / 2.0) / $dbu}] [expr {($group_y + $group_rows * $row_height / 2.0) / $dbu}] \
      [expr {$distance / $dbu}] [join $clocks " and "] $where]
    incr placed_groups
  }
}

# SUMMARY
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {BLOCK CORE_WELLTAP CORE_SPACER} && ![string match spare_* [$inst getName]]} {
    incr logic_cells
  }
}
set spare_cells [tcl::mathop::+ {*}[dict values $kinds]]
puts [format "SPARES: %d groups on %d x %d tiles of %.2f x %.2f um, %d tiles skipped" $placed_groups $columns $tile_rows \
  [expr {$tile_dx / $dbu}] [expr {$tile_dy / $dbu}] [expr {$columns * $tile_rows - $placed_groups}]]
puts "SPARES: cells by kind [join [lmap {kind count} $kinds { list $kind $count }] {, }]"
puts "SPARES: flops by clock [join [lmap {name count} $flops_by_clock { list $name $count }] {, }]"
puts [format "SPARES: %d cells, %.2f%% of the %d logic cells of global placement, %.1f um2, %.2f%% of the core" $spare_cells \
  [expr {100.0 * $spare_cells / $logic_cells}] $logic_cells [expr {$spare_area / double($dbu * $dbu)}] \
  [expr {100.0 * $spare_area / ([$core dx] * double([$core dy]))}]]
