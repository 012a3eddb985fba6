# The whole metal stack, which sign-off's extraction reads too; the block routes on M2 to M7 alone.
read_lef $env(KIT_DIR)/lef/tech_extract.lef
foreach vt {lvt rvt slvt} {
  read_lef $env(KIT_DIR)/lef/cells_$vt.lef
}
read_lef $env(KIT_DIR)/lef/$env(MACRO_MASTER).lef
read_def $env(DEF)

# PARASITICS
# The views take their parasitics from OpenRCX with the cut resistances set. The layout tool's own extraction
# gave a long port net a sharper edge at its load, and a port path 10.5 ps less delay than sign-off found.
source $env(FLOW_DIR)/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(KIT_DIR)/rcx_patterns.rules
write_spef $env(SPEF)
