# SCAN CHAINS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en [$block findNet scan_en]

# The clock domain of a flop: its clock traced back through buffers, inverters and clock gates to a port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk pclk}} { error "flop [$inst getName] is clocked from '$root'" }
    dict lappend flops $root $inst
  }
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is always followed by its own second stage, found through at most one gate,
# so no chain ends on a first stage and the first stage feeds nothing but the next flop.
set follower {}
set followed {}
foreach root {clk pclk} {
  foreach inst [dict get $flops $root] {
    if {![regexp {^(.*u_(sync|rst)_[^.]*)\.} [$inst getName] -> unit]} continue
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 2 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set other [$load getInst]
          set pin [[$load getMTerm] getName]
          if {$pin eq "D" && [string match "${unit}.*" [$other getName]]} {
            dict set follower $inst $other
            dict set followed $other 1
          } elseif {![regexp {^(SDF|DFF|ICG)} [[$other getMaster] getName]] && [$load isInputSignal]} {
            foreach output [$other getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          }
        }
      }
      set nets $next
    }
  }
}
dict for {first second} $follower {
  puts "SCAN: [$first getName] stays ahead of [$second getName]"
}

# CHAIN COUNT PER DOMAIN
set clk_count [llength [dict get $flops clk]]
set pclk_count [llength [dict get $flops pclk]]
set balanced [expr {max(1, round(double($env(SCAN_CHAINS)) * $pclk_count / ($clk_count + $pclk_count)))}]
if {$balanced != $env(SCAN_PCLK_CHAINS)} {
  error "$pclk_count pclk flops of [expr {$clk_count + $pclk_count}] balance at $balanced chains, not $env(SCAN_PCLK_CHAINS)"
}
set chain_counts [dict create clk [expr {$env(SCAN_CHAINS) - $env(SCAN_PCLK_CHAINS)}] pclk $env(SCAN_PCLK_CHAINS)]

# ORDER BY LOCATION
# Each domain is cut into vertical strips of equal flop count, one a chain, walked in a serpentine of 5 um bands.
set chains {}
set band [expr {5 * $dbu}]
foreach root {clk pclk} {
  set count [dict get $chain_counts $root]
  set total [llength [dict get $flops $root]]
  set units {}
  foreach inst [dict get $flops $root] {
    if {[dict exists $followed $inst]} continue
    lassign [center $inst] x y
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    lappend units [list $x $y $members]
  }
  set strips [lrepeat $count {}]
  set before 0
  foreach unit [lsort -integer -index 0 $units] {
    set index [expr {min($count - 1, $before * $count / $total)}]
    lset strips $index [concat [lindex $strips $index] [list $unit]]
    incr before [llength [lindex $unit 2]]
  }
  foreach strip $strips {
    set keyed {}
    foreach unit $strip {
      lassign $unit x y members
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set order {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $unit 2]
    }
    lappend chains [list $root $order]
  }
}

# STITCH
# scan_in[i] feeds the chain's first SI, each QN the next SI, and the last QN drives scan_out[i].
# Flops have only QN, so every chain inverts at each stage.
set buffer_master [[ord::get_db] findMaster $env(SCAN_EN_BUFFER)]
set index 0
foreach chain $chains {
  lassign $chain root order
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net eq "NULL"} { error "scan_in\[$index\] has no net" }
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne ""} { $driver disconnect }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "CHAIN $index $root [llength $order] flops"
  incr index
}
if {$index != $env(SCAN_CHAINS)} { error "$index chains stitched, not $env(SCAN_CHAINS)" }

# CLOCK GATES IN SHIFT
# Gates that synthesis inferred have their test enable tied low; in shift they must open, so SE joins scan_en.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en} continue
  set tied 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 0 }
    }
    if {[llength [$net getBTerms]]} { set tied 0 }
  }
  if {!$tied} { error "clock gate [$inst getName] has SE on [$net getName]" }
  $se connect $scan_en
  incr opened
}
puts "SCAN: $opened inferred clock gates have SE on scan_en"
