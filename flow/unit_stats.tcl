read_lef $env(KIT_DIR)/lef/tech_m7.lef
foreach lef [glob $env(KIT_DIR)/lef/cells_*.lef] {
  read_lef $lef
}
read_lef $env(KIT_DIR)/lef/$env(MACRO_MASTER).lef
read_def $env(DEF)
source [file join [file dirname [info script]] unit_report.tcl]
report_units
report_wire
