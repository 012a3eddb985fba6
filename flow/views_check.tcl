# VIEWS
read_lef $env(KIT_DIR)/lef/tech_m7.lef
foreach vt {lvt rvt slvt} {
  read_lef $env(KIT_DIR)/lef/cells_$vt.lef
}
read_lef $env(KIT_DIR)/lef/$env(MACRO_MASTER).lef
read_lef $env(VIEWS_DIR)/$env(DESIGN_NAME).lef
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $env(VIEW_LIB)
read_verilog $env(WRAPPER)
link_design $env(DESIGN_NAME)_top

# CONSTRAINTS
# Clocks stay ideal, as at the top before its own tree. The timer then takes the block's insertion out of the
# model's arcs with the model's clock tree path tables: for setup the largest at launch and the smallest at capture,
# and the other way round for hold.
read_sdc $env(VIEW_SDC)

# Sign-off drives every input with the functional SDC's buffer, which the views' SDC leaves out.
# The data inputs get it here, so that the model's arcs see the same transition; the clocks stay ideal.
set_driving_cell -lib_cell $env(PORT_DRIVER) -pin Y [all_inputs -no_clocks]

# The model's arcs already hold the block's 5% derates, so the SDC's global derate must not scale them again.
set model [get_lib_cells */$env(DESIGN_NAME)]
set_timing_derate -early -cell_delay 1.0 $model
set_timing_derate -late -cell_delay 1.0 $model

# PORT SLACK
set report [open $env(REPORT) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $report "clock\t[get_name $clock]\t[get_full_name $source]"
    lappend clock_ports [get_full_name $source]
  }
}

proc worst_end {port side delay} {
  lindex [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $report "port\t$name\tclock\t-\t-\t-"
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set clock -
  set slacks {}
  foreach delay {max min} {
    set end [worst_end $port $side $delay]
    if {$end eq ""} {
      lappend slacks none
      continue
    }
    lappend slacks [format %.2f [get_property $end slack]]
    set clock_property [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
    set owner [get_property $end $clock_property]
    if {$owner eq "" || $owner eq "NULL"} {
      set owner [get_property $end endpoint_clock]
    }
    if {$clock eq "-" && $owner ne "" && $owner ne "NULL"} {
      set clock [get_name $owner]
    }
  }
  puts $report "port\t$name\t$direction\t$clock\t[join $slacks \t]"
}
close $report
puts "wrote $env(REPORT)"
