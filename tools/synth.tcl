set out $env(SYNTH_OUT)
set_thread_count $env(THREADS)

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_liberty $env(MACRO_LIBS)
set_dont_use $env(DONT_USE_CELLS)

# RULES BEFORE THE LINK
# Registers keep their names and stored values, so that scan, equivalence and the RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# An ECO's netlist infers no gates, because its new registers must land on spare flops.
if {$env(CLOCK_GATE_CELL) ne ""} {
  set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits 4
}
set_keep_hierarchy -across $env(SYNTH_KEEP_MODULES)

# DESIGN
read_rtl -top $env(DESIGN_NAME) {*}$env(SYNTH_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FILE)

synthesize -effort medium -stages $out/stages

# REPORTS
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells_by_module.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_wns > $out/synth_wns.rpt
report_tns >> $out/synth_wns.rpt

# NETLIST
write_netlist -flat -paths $out/synth.v
