# SCAN FLOPS
# Each flop takes its scan twin in place: the same drive, well flavour, clock, data and QN, with SE on scan_en.
# SI stays open until the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin ""
  foreach pair $env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    if {[string match "${plain}_*" $master]} {
      set twin [$db findMaster [string map [list $plain $scan] $master]]
    }
  }
  if {$twin eq ""} {
    if {[string match DFF* $master] || [string match DFFL* $master]} { error "flop $master has no scan twin" }
    continue
  }
  if {$twin eq "NULL"} { error "no scan twin for $master" }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins { [$new findITerm $pin] connect $net }
  [$new findITerm SE] connect $scan_en
  if {$group ne "NULL"} { $group addInst $new }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $new setLocation {*}$location
    $new setOrient $orient
    $new setPlacementStatus $status
  }
  incr swapped
}
puts "SCAN: $swapped flops swapped to their scan twins"
