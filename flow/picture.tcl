read_lef $env(KIT_DIR)/lef/tech_m7.lef
foreach lef [glob $env(KIT_DIR)/lef/cells_*.lef] {
  read_lef $lef
}
read_lef $env(KIT_DIR)/lef/fakeram_256x64.lef
read_def $env(DEF)

# VIEW
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 420 $env(IMAGE)
