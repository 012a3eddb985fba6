proc fail {message} {
  puts "clock power: $message"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# INPUTS
foreach variable {LIB_FILES ODB SPEF PORTS_SDC ACTIVITY OUT_DIR} {
  if {![info exists env($variable)] || $env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach file [concat $env(LIB_FILES) [list $env(ODB) $env(SPEF) $env(PORTS_SDC) $env(ACTIVITY)]] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(ODB)
read_spef $env(SPEF)

# PORTS
# The port loads and drivers were written in ns and pF, and the libraries count in ps and fF.
set_cmd_units -time ns -capacitance pF
source $env(PORTS_SDC)

# WORKLOAD ACTIVITY
# The activity file fills the array ::so::activity, by pin name with dots for slashes, and applies it.
namespace eval ::so {}
source $env(ACTIVITY)
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  fail "$env(ACTIVITY) sets no pin activity"
}

# CELL KINDS
# A clock gate is a cell with a Liberty clock input that is neither a register nor a memory.
set flop_cells {}
foreach inst [all_registers -edge_triggered -cells] {
  dict set flop_cells [[$inst liberty_cell] name] 1
}

proc cell_kind {inst} {
  global kind_of_cell
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return none
  }
  set name [$cell name]
  if {![info exists kind_of_cell($name)]} {
    set kind logic
    if {[get_property $cell is_memory]} {
      set kind macro
    } elseif {[dict exists $::flop_cells $name]} {
      set kind flop
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      set kind buffer
    } elseif {[clock_input $inst] ne ""} {
      set kind gate
    }
    set kind_of_cell($name) $kind
  }
  return $kind_of_cell($name)
}

proc clock_input {inst} {
  set iterator [$inst pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set port [$pin liberty_port]
    if {$port ne "NULL" && [sta::pin_direction $pin] eq "input" && [get_property $port is_clock]} {
      set found $pin
      break
    }
  }
  $iterator finish
  return $found
}

proc data_input {inst} {
  set iterator [$inst pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "input" && ![$pin is_pwr_gnd]} {
      set found $pin
      break
    }
  }
  $iterator finish
  return $found
}

# CLOCK NETWORK
# Each clock pin is traced back through buffers, inverters and gates to a port. A net's entry is
# its port and the nearest gate above it ("-" on the free clock).
proc net_source {net} {
  global source_of_net tree_cells gate_cells
  set key [plain $net]
  if {[info exists source_of_net($key)]} {
    return $source_of_net($key)
  }
  set driver ""
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver]} {
      set driver $pin
      break
    }
  }
  $iterator finish
  if {$driver eq ""} {
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports] != 1} {
      fail "clock net $key has no driver"
    }
    set driver [sta::get_port_pin [lindex $ports 0]]
  }
  if {[$driver is_top_level_port]} {
    set source [list [plain $driver] -]
  } else {
    set inst [$driver instance]
    switch [cell_kind $inst] {
      buffer {
        set source [net_source [[data_input $inst] net]]
        dict set tree_cells [plain $inst] [lindex $source 0]
      }
      gate {
        dict set gate_cells [plain $inst] 1
        set source [list [lindex [net_source [[clock_input $inst] net]] 0] [plain $inst]]
      }
      default {
        fail "clock net $key is driven by [plain $inst] ([[$inst liberty_cell] name]), neither a buffer, an inverter nor a clock gate"
      }
    }
  }
  set source_of_net($key) $source
  return $source
}

set tree_cells {}
set gate_cells {}
set clock_of {}
foreach inst [get_cells *] {
  if {[cell_kind $inst] ni {flop macro gate}} continue
  set pin [clock_input $inst]
  if {$pin eq "" || [$pin net] eq "NULL"} {
    fail "[plain $inst] has no connected clock pin"
  }
  dict set clock_of [plain $inst] [list $pin {*}[net_source [$pin net]]]
}
puts "CLOCK PINS [dict size $clock_of], TREE CELLS [dict size $tree_cells], GATES [dict size $gate_cells]"

# WORKLOAD POWER
set scene [sta::cmd_scene]
set workload {}
foreach inst [get_cells *] {
  if {[cell_kind $inst] eq "none"} continue
  dict set workload [plain $inst] [sta::instance_power $inst $scene]
}

# ACTIVITY OF CLOCK SINKS
# Every pin of the flops and SRAMs, and the clock ports, as the timer holds them.
set table [open $env(OUT_DIR)/pins.tsv w]
puts $table "instance\tpin\tdirection\trole\tdensity\tduty\torigin"
set roots {}
dict for {name entry} $clock_of {
  dict set roots [lindex $entry 1] 1
}
foreach root [dict keys $roots] {
  puts $table [join [list - $root input port {*}[get_property [get_ports $root] activity]] \t]
}
set sinks {}
dict for {name entry} $clock_of {
  set inst [get_cells $name]
  if {[cell_kind $inst] eq "gate"} continue
  lappend sinks $inst
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_pwr_gnd]} continue
    set role [expr {$pin eq [lindex $entry 0] ? "clock" : "other"}]
    puts $table [join [list $name [[$pin liberty_port] name] [sta::pin_direction $pin] $role {*}[get_property $pin activity]] \t]
  }
  $iterator finish
}
close $table

# CLOCK PINS ALONE
# Every other pin of the flops and SRAMs is set to no toggles at its own duty, so the state weights of
# the clock pin's power stay those of the workload. Their internal power is then the clock pin's. The
# duty is taken from the activity file because the timer reports it to three places only.
set zeroed 0
foreach inst $sinks {
  set clock_pin [lindex [dict get $clock_of [plain $inst]] 0]
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_pwr_gnd] || $pin eq $clock_pin} continue
    set key [string map {/ .} [plain $pin]]
    if {[info exists ::so::activity($key)]} {
      set duty [lindex $::so::activity($key) 1]
    } else {
      set duty [lindex [get_property $pin activity] 1]
    }
    sta::set_power_pin_activity $pin 0.0 $duty
    incr zeroed
  }
  $iterator finish
}
puts "PINS SET TO NO TOGGLES $zeroed"

# POWER TABLE
# Both runs for every cell, so that the report can show that only the flops and SRAMs moved.
set table [open $env(OUT_DIR)/instances.tsv w]
puts $table "instance\tcell\tkind\tclock\tgate\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_only_internal_w\tclock_only_total_w"
foreach inst [get_cells *] {
  set kind [cell_kind $inst]
  if {$kind eq "none"} continue
  set name [plain $inst]
  set clock -
  set gate -
  if {[dict exists $clock_of $name]} {
    lassign [dict get $clock_of $name] pin clock gate
  } elseif {$kind eq "buffer" && [dict exists $tree_cells $name]} {
    set kind tree
    set clock [dict get $tree_cells $name]
  } elseif {$kind eq "buffer"} {
    set kind logic
  }
  set clock_only [sta::instance_power $inst $scene]
  puts $table [join [list $name [[$inst liberty_cell] name] $kind $clock $gate {*}[dict get $workload $name] \
    [lindex $clock_only 0] [lindex $clock_only 3]] \t]
}
close $table
puts "wrote $env(OUT_DIR)"
