# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so the extractor would count every via as a short.
# The cuts take the platform's values from its RC script (in kilohms) before extraction, as sign-off's do.
set rc_script [open $env(KIT_DIR)/set_rc.tcl]
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_script
