set block [ord::get_db_block]

# Returns the clock port that reaches a register, through clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set net [[$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  }
  utl::error FLW 930 "[$inst getName] has no clock port"
}

proc is_synchronizer {inst} {
  return [expr {[string match *u_sync* [$inst getName]] || [string match *sync_stage* [$inst getName]]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders registers up the west half of their strip and down the east half,
# so that a chain starts and ends near the south edge, where its pins are.
proc serpentine {registers} {
  set by_x [lsort -integer -index 1 [lmap inst $registers { list $inst {*}[location $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# A chain never ends on a synchronizer stage: the last register that is not
# one is moved to the end.
proc keep_synchronizer_inside {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_synchronizer [lindex $chain $i]]} {
      return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
  }
  utl::error FLW 931 "a scan chain holds only synchronizer stages"
}

# registers by clock domain
set core_registers {}
set apb_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_root $inst] {
    clk { lappend core_registers $inst }
    pclk { lappend apb_registers $inst }
    default { utl::error FLW 933 "[$inst getName] is clocked by neither clk nor pclk" }
  }
}

# Chains 0 to 14 take the clk registers in 15 strips of equal count from west
# to east, and chain 15 takes every pclk register.
set core_chains 15
set by_x [lsort -integer -index 1 [lmap inst $core_registers { list $inst {*}[location $inst] }]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set chains($chain) [serpentine [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
}
set chains(15) [serpentine $apb_registers]

# stitch
# The scan outputs are tied low in the RTL. Each one is moved from its tie net
# to the last register of its chain, and ties left without a load are removed.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# A new stitch makes the copy that the tree step keeps of the old record stale.
file delete -force $::env(RESULTS_DIR)/scan_chains_placed.tcl
set record [open $::env(RESULTS_DIR)/scan_chains.tcl w]
set tie_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
  set registers [keep_synchronizer_inside $chains($chain)]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block [$scan_in getName]]
  }
  set previous [$scan_in getNet]
  foreach inst $registers {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    lappend tie_nets [$scan_out getNet]
    $scan_out disconnect
  }
  $scan_out connect $previous

  set clock [expr {$chain == 15 ? "pclk" : "clk"}]
  set inverting [expr {[llength $registers] % 2}]
  set names [lmap inst $registers { $inst getName }]
  puts $record [list set scan_chain($chain) [list clock $clock length [llength $registers] inverting $inverting registers $names]]
  utl::info FLW 934 "scan chain $chain: $clock, [llength $registers] registers, inverting $inverting"
}
close $record

# Nets go in name order, since the order of removal decides which free
# slots later objects take.
foreach name [lsort -unique [lmap net $tie_nets { $net getName }]] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
