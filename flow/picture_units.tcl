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
source [file join [file dirname [info script]] unit_report.tcl]
foreach unit $unit_groups {
  lassign $unit group patterns
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}

report_units
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 900 $env(IMAGE)
