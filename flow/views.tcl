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
# One extraction of the final layout serves every corner.
read_spef $env(OUT_DIR)/$env(DESIGN_NAME).spef

# CLOCK REFERENCE
# Every port budget counts from the registers' mean clock arrival, in setup from their late arrival and in hold from
# their early one. The model cannot hold that figure, so it goes beside the views, counted from the clock pin, which
# this session leaves undriven. The midway mean must agree with sign-off's mean_clock_arrival.
set reference [open $env(OUT_DIR)/$env(VIEW_NAME)_$env(VIEW_CORNER)_reference.tsv w]
puts $reference "clock\tregisters\tmean_ps\tlate_ps\tearly_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    error "views: clock $name reaches no register"
  }
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set mean [expr {($late_mean + $early_mean) / 2}]
  set expected [mean_clock_arrival $name]
  if {abs($mean - $expected) > 0.01} {
    error "views: mean arrival of $name is $mean ps over [llength $late] registers, mean_clock_arrival gives $expected ps"
  }
  puts $reference [format "%s\t%d\t%.2f\t%.2f\t%.2f" $name [llength $late] $mean $late_mean $early_mean]
}
close $reference

# VIEWS
write_timing_model -library_name $env(VIEW_NAME)_$env(VIEW_CORNER) $env(OUT_DIR)/$env(VIEW_NAME)_$env(VIEW_CORNER).lib
if {$env(VIEW_CORNER) eq "slow"} {
  write_sdc $env(OUT_DIR)/$env(VIEW_NAME).sdc
}
# One abstract serves every grade of the layout.
if {$env(VIEW_CORNER) eq "slow" && $env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $env(OUT_DIR)/$env(DESIGN_NAME).lef
}
