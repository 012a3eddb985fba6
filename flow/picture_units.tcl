read_lef $env(KIT_DIR)/lef/tech_m7.lef
foreach lef [glob $env(KIT_DIR)/lef/cells_*.lef] {
  read_lef $lef
}
read_lef $env(KIT_DIR)/lef/fakeram_256x64.lef
read_def $env(DEF)

# VIEW
# Cells and SRAMs only; every routing layer and the grid are hidden.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# UNITS BY HIGHLIGHT GROUP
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
foreach unit $unit_groups {
  lassign $unit group patterns
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}

# WHERE EACH UNIT LIES
# Cell origins of each unit in um: the count, the mean and the 10th to 90th percentile in x, and the mean in y.
set spread {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach unit $unit_groups {
    lassign $unit group patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        dict lappend spread $group [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        break
      }
    }
  }
}
foreach unit $unit_groups {
  lassign $unit group patterns
  set points [dict get $spread $group]
  set count [llength $points]
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
  puts [format "UNIT %s: %d cells, x mean %.1f, x 10-90%% %.1f to %.1f, y mean %.1f um" $patterns $count \
    $mean_x [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {9 * $count / 10}]] $mean_y]
}
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 900 $env(IMAGE)
