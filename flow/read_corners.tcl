# LIBRARIES AND LEF BY CORNER
define_corners slow fast
read_lef $env(KIT_DIR)/lef/tech_m7.lef
foreach vt {lvt rvt slvt} {
  read_lef $env(KIT_DIR)/lef/cells_$vt.lef
}
read_lef $env(KIT_DIR)/lef/$env(MACRO_MASTER).lef
foreach lib $env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
