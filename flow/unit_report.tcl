# UNITS
# Names are glob patterns; the two characters around an engine index are the DEF's escaped brackets.
set unit_groups {
  {0 {g_eng??0??.*}}
  {1 {g_eng??1??.*}}
  {2 {g_eng??2??.*}}
  {3 {u_intake.* u_rq.* u_west.*}}
  {4 {u_rc.*}}
  {5 {u_merge.*}}
  {6 {u_apb.* u_cfg.*}}
}

proc unit_of {name} {
  foreach unit $::unit_groups {
    lassign $unit group patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return -1
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# WHERE EACH UNIT LIES
# Cell origins of each unit in um: the count, the mean and the 10th to 90th percentile in x, and the mean in y.
proc report_units {} {
  set block [ord::get_db_block]
  set spread {}
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [unit_of $name]
    if {$group < 0} continue
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend pairs $group [microns [$box xMin]] [microns [$box xMax]]
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend spread $group [list [microns $x] [microns $y]]
  }
  foreach unit $::unit_groups {
    lassign $unit group patterns
    set points [dict get $spread $group]
    set count [llength $points]
    set xs [lsort -real [lmap point $points { lindex $point 0 }]]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
    set line [format "UNIT %s: %d cells, x mean %.1f, x 10-90%% %.1f to %.1f, y mean %.1f um" $patterns $count \
      $mean_x [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {9 * $count / 10}]] $mean_y]
    if {[dict exists $pairs $group]} {
      set edges [dict get $pairs $group]
      append line [format ", SRAMs %.1f to %.1f um" [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]]
    }
    puts $line
  }
}

# WIRE
# Half-perimeter of every signal net's pins. For each engine, the nets on its SRAMs' data, address and control
# pins, and the nets that carry its store's words into the engine (driven inside the store, loaded elsewhere in it).
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} { return 0 }
  microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc summary {label lengths} {
  set count [llength $lengths]
  set sum [tcl::mathop::+ 0.0 {*}$lengths]
  format "WIRE %s: %d nets, %.0f um, mean %.1f um, longest %.1f um" $label $count $sum \
    [expr {$count ? $sum / $count : 0}] [tcl::mathfunc::max 0 {*}$lengths]
}

proc report_wire {} {
  set block [ord::get_db_block]
  set total 0.0
  set sram {}
  set store {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set length [net_length $net]
    set total [expr {$total + $length}]
    set driver ""
    set outside 0
    set macro ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] ne "clk"} { set macro $name }
      if {[$iterm isOutputSignal]} {
        set driver $name
      } elseif {![regexp {\.u_store\.} $name]} {
        set outside 1
      }
    }
    if {[$net getSigType] eq "CLOCK"} continue
    if {[regexp {^g_eng\\?\[(\d+)\\?\]\.} $macro -> engine]} {
      dict lappend sram $engine $length
    } elseif {$outside && [regexp {^g_eng\\?\[(\d+)\\?\]\.u_eng\.u_store\.} $driver -> engine]} {
      dict lappend store $engine $length
    }
  }
  puts [format "WIRE signal and clock nets, pin half-perimeter: %.0f um" $total]
  foreach engine [lsort [dict keys $sram]] {
    puts [summary "SRAM pins of engine $engine" [dict get $sram $engine]]
    puts [summary "store words into engine $engine" [dict get $store $engine]]
  }
}
