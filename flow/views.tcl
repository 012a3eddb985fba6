# LIBRARIES OF ONE CORNER
# Each corner's timing view comes from a session with only that corner loaded, since with several
# loaded the fast view takes the slow corner's clock to output.
read_lef $env(KIT_DIR)/lef/tech_m7.lef
foreach vt {lvt rvt slvt} {
  read_lef $env(KIT_DIR)/lef/cells_$vt.lef
}
read_lef $env(KIT_DIR)/lef/$env(MACRO_MASTER).lef
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(IN_DB)

# CONSTRAINTS
# The SDC here has no set_driving_cell, which the timing model would count into every arc.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The slow session extracts them once, and the other corners read its SPEF.
if {$env(VIEW_CORNER) eq "slow"} {
  extract_parasitics -ext_model_file $env(KIT_DIR)/rcx_patterns.rules
  write_spef $env(OUT_DIR)/$env(DESIGN_NAME).spef
}
read_spef $env(OUT_DIR)/$env(DESIGN_NAME).spef

# VIEWS
write_timing_model -library_name $env(DESIGN_NAME)_$env(VIEW_CORNER) $env(OUT_DIR)/$env(DESIGN_NAME)_$env(VIEW_CORNER).lib
if {$env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(OUT_DIR)/$env(DESIGN_NAME).lef
  write_sdc $env(OUT_DIR)/$env(DESIGN_NAME).sdc
}
