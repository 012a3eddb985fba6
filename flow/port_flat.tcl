# DATABASE
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(ODB)

# CONSTRAINTS
# Sign-off's constraints are written in ns and fF, and the kit's Liberty sets ps, so the command units follow the
# file while it is read and return to ps for the report. The port budgets keep sign-off's reference pins.
set_cmd_units -time ns -capacitance fF
read_sdc $env(SDC_FILE)
set_cmd_units -time ps
read_spef $env(SPEF)

# PORT SLACK
set delay $env(PATH_DELAY)
set report [open $env(REPORT) w]
puts $report "port\tdirection\tdelay\tslack_ps\tstartpoint\tendpoint"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {$name in $clock_ports} {
    puts $report "$name\tclock\t-\t-\t-\t-"
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts $report "$name\t$direction\t$delay\tnone\t-\t-"
    continue
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts $report [format "%s\t%s\t%s\t%.2f\t%s\t%s" $name $direction $delay [get_property $worst slack] $start $end]
}
close $report
puts "wrote $env(REPORT)"
