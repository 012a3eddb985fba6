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
set block [get_cells -filter "ref_name == $env(DESIGN_NAME)" *]
if {[llength $block] != 1} {
  error "views check: the top holds [llength $block] instances of $env(DESIGN_NAME)"
}

# BLOCK REFERENCE
# The registers' mean clock arrival after the block's clock pin, late and early, as the views session measured it.
set latency [dict create]
set file [open $env(VIEW_REFERENCE)]
set header [gets $file]
if {$header ne "clock\tregisters\tmean_ps\tlate_ps\tearly_ps"} {
  error "views check: unread header in $env(VIEW_REFERENCE): $header"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  lassign $fields clock registers mean late early
  if {[llength $fields] != 5 || ![string is double -strict $late] || ![string is double -strict $early]} {
    error "views check: unread line in $env(VIEW_REFERENCE): $line"
  }
  dict set latency $clock [dict create max $late min $early]
}
close $file

# PORT BUDGETS
# Each port delay of the views' SDC is set against the block's clock pin, with the registers' mean arrival after
# that pin added to an input's delay and taken off an output's, the late mean for -max and the early one for -min.
# Sign-off counts each budget from the register nearest that mean, at its late arrival in setup and its early one
# in hold.
proc budget_from_reference {command sign args} {
  global block latency
  set clock ""
  set sides {}
  set options {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [get_name [get_clocks [lindex $args [incr index]]]] }
      -max - -min { lappend sides $word }
      -reference_pin { error "views check: $command already has a reference pin: $args" }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {$clock eq ""} {
    return [$command {*}$args]
  }
  if {![dict exists $latency $clock]} {
    error "views check: the views give no reference for clock $clock"
  }
  if {[llength $values] != 2} {
    error "views check: unread $command $args"
  }
  lassign $values delay ports
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set pin [get_pins [get_full_name $block]/$source]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach side $sides {
    set shifted [expr {$delay + $sign * [dict get $latency $clock [string range $side 1 end]]}]
    $command -clock $clock -reference_pin $pin $side {*}$options $shifted $ports
  }
}

rename ::set_input_delay ::views_input_delay
rename ::set_output_delay ::views_output_delay
proc ::set_input_delay {args} { budget_from_reference ::views_input_delay 1 {*}$args }
proc ::set_output_delay {args} { budget_from_reference ::views_output_delay -1 {*}$args }
read_sdc $env(VIEW_SDC)
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::views_input_delay ::set_input_delay
rename ::views_output_delay ::set_output_delay

# The SDC's derates reach the model's arcs as well, which is right. Its clock-to-output arcs and clock tree tables
# are nominal, and its setup and hold arcs already hold the block's derates, which a cell delay derate leaves alone.

# CLOCKS
# Propagated clocks leave the block's insertion in the model's arcs. With ideal clocks the timer takes it out with
# the model's clock tree path tables instead (the smallest at a capture in setup, the largest at a launch), which
# counts the ports from the block's earliest and latest registers. The clock ports stay undriven, as in the views
# session that wrote the model and measured the reference.
set_propagated_clock [all_clocks]

# DRIVERS
# Sign-off drives every input with the functional SDC's buffer, which the views' SDC leaves out.
set_driving_cell -lib_cell $env(PORT_DRIVER) -pin Y [all_inputs -no_clocks]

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
