read_lef $env(KIT_DIR)/lef/tech_m7.lef
foreach vt {lvt rvt slvt} {
  read_lef $env(KIT_DIR)/lef/cells_$vt.lef
}
read_lef $env(KIT_DIR)/lef/$env(MACRO_MASTER).lef
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_def $env(DEF)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)
set block [ord::get_db_block]

# CLOCK NETWORK PINS
# From each clock's port, every pin is walked through buffers, inverters and clock gates; the pins
# where the walk stops are the registers' and SRAMs' clock pins.
set report [open $env(REPORT) w]
puts $report "clock\tperiod_ps\tkind\tpin\tcell\tlate_ps\tearly_ps\tslew_ps"
proc pin_line {clock kind iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  format "%s\t%.2f\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $clock [get_property [get_clocks $clock] period] $kind $name \
    [[[$iterm getInst] getMaster] getName] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $slew
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set nets [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set cell [$master getName]
        if {[$iterm isOutputSignal]} {
          puts $report [pin_line $clock_name driver $iterm]
          continue
        }
        if {[regexp {^(BUF|CKINV|INV|HB)} $cell]} {
          puts $report [pin_line $clock_name tree $iterm]
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^ICG} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
          puts $report [pin_line $clock_name gate $iterm]
          lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
        } elseif {[$master isBlock]} {
          puts $report [pin_line $clock_name macro $iterm]
        } else {
          puts $report [pin_line $clock_name register $iterm]
        }
      }
    }
  }
}
close $report
puts "wrote $env(REPORT)"
