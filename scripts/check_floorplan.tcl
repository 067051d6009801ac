# usage: FLOORPLAN_ODB=3_place.odb SCAN_CHAINS=scan_chains.tcl FLOW_CONFIG=flow/config.mk \
#          openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0

proc check {condition message} {
  global failures
  if {![catch {uplevel 1 [list expr $condition]} result] && $result} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# flow settings
# FLOW_CONFIG may name several files, and a later one overrides an earlier one.
set settings {}
foreach file $::env(FLOW_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

check {[setting MAX_ROUTING_LAYER] eq "M7"} "routing ends at M7 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
# The frozen outline of doc/plan.rst (RTL freeze): 53% at 1.2 wide to 1 high.
set frozen_die {0 0 187.361 156.488}
set frozen_core {1.08 1.08 186.246 155.25}
check {[setting DIE_AREA] eq $frozen_die} "die setting is the frozen outline ([setting DIE_AREA])"
check {[setting CORE_AREA] eq $frozen_core} "core setting is the frozen outline ([setting CORE_AREA])"
check {[setting HEAD_BAND_MIN_UM] >= 15 && [setting HEAD_BAND_MAX_UM] <= 20} \
  "head band setting within 15 to 20 um ([setting HEAD_BAND_MIN_UM] to [setting HEAD_BAND_MAX_UM])"
check {[setting EDGE_CLEARANCE_UM] >= 14} "edge clearance setting at least 14 um ([setting EDGE_CLEARANCE_UM])"
check {[setting QUEUE_CHANNEL_MIN_UM] >= 12.5} "queue channel setting at least 12.5 um ([setting QUEUE_CHANNEL_MIN_UM])"
foreach layer [concat [setting IO_PLACER_H] [setting IO_PLACER_V]] {
  check {[regexp {^M[1-7]$} $layer]} "pin layer $layer within M1 to M7"
}

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# routing layers
set top_level [[$tech findLayer M7] getRoutingLevel]
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_level || [$layer getName] in {V7 V8 V9}} {
    lappend above [$layer getName]
  }
}
check {![llength $above]} "technology holds no layer above M7 ([join $above])"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
    }
  }
}
check {$high_shapes == 0} "no supply shape above M7 ($high_shapes found)"

# outline and utilization
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
check {abs($die_width / $die_height - 1.2) < 0.012} [format "outline %.2f x %.2f um, %.3f wide to 1 high" $die_width $die_height [expr {$die_width / $die_height}]]
set frozen_ok 1
foreach have [concat [box_um [$block getDieArea]] [box_um [$block getCoreArea]]] want [concat $frozen_die $frozen_core] {
  if {abs($have - $want) > 0.0005} { set frozen_ok 0 }
}
check {$frozen_ok} [format "database outline is the frozen one, die area %.1f um2" [expr {$die_width * $die_height}]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / (($core_right - $core_left) * ($core_top - $core_bottom))}]
check {$utilization <= 65} [format "placed utilization %.1f%%, at most 65%% before the clock tree" $utilization]

# macros
proc macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set queues [macros fakeram_256x64 {gen_port\\?\[(\d+)\\?\]}]
set banks [macros fakeregfile_128x64 {gen_bank\\?\[(\d+)\\?\]}]
set buffers [macros fakeregfile_64x64 {u_fp_buffer\..*u_(lower|upper)}]
check {[dict size $queues] == 8 && [dict size $banks] == 8 && [dict size $buffers] == 2} \
  "18 macros found ([dict size $queues] queues, [dict size $banks] calendar, [dict size $buffers] front panel)"

set grid 0.05
set all_macros [concat [dict values $queues] [dict values $banks] [dict values $buffers]]
foreach inst $all_macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  set clearances [list [expr {$left - $core_left}] [expr {$bottom - $core_bottom}] [expr {$core_right - $right}] [expr {$core_top - $top}]]
  set ok 1
  foreach clearance $clearances {
    if {$clearance < -0.001 || ($clearance > $grid && $clearance < 14 - 0.001)} { set ok 0 }
  }
  check {$ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} \
    "[$inst getName] fixed, flush with or 14 um from each core edge ([join [lmap c $clearances { format %.2f $c }] {, }])"
}
for {set i 0} {$i < [llength $all_macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $all_macros]} {incr j} {
    set a [[lindex $all_macros $i] getBBox]
    set b [[lindex $all_macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check 0 "[[lindex $all_macros $i] getName] overlaps [[lindex $all_macros $j] getName]"
    }
  }
}

# Pairs face each other: the even macro is mirrored so that its pins face east
# into the channel, and the odd one keeps its pins on the west edge.
proc check_pairs {macros label row_edge minimum} {
  global core_top core_bottom grid
  dict for {index inst} $macros {
    if {$index % 2} continue
    set partner [dict get $macros [expr {$index + 1}]]
    lassign [box_um [$inst getBBox]] left bottom right top
    lassign [box_um [$partner getBBox]] partner_left partner_bottom partner_right partner_top
    set channel [expr {$partner_left - $right}]
    check {[$inst getOrient] eq "MY" && [$partner getOrient] eq "R0" && $channel >= $minimum - 0.001 && $bottom == $partner_bottom} \
      [format "%s %d and %d face each other across %.2f um" $label $index [expr {$index + 1}] $channel]
    set edge [expr {$row_edge eq "north" ? $core_top - $top : $bottom - $core_bottom}]
    check {$edge >= -0.001 && $edge <= $grid} [format "%s %d and %d flush with the %s edge (%.3f um)" $label $index [expr {$index + 1}] $row_edge $edge]
  }
}
check_pairs $queues "queues" north [setting QUEUE_CHANNEL_MIN_UM]
check_pairs $banks "calendar" south [setting CALENDAR_CHANNEL_UM]
dict for {index inst} $buffers {
  lassign [box_um [$inst getBBox]] left bottom right top
  check {[$inst getOrient] eq "MY"} "front-panel $index faces east"
}
set middle [expr {($core_left + $core_right) / 2}]
check {[lindex [box_um [[dict get $banks 3] getBBox]] 2] < $middle - 10 && [lindex [box_um [[dict get $banks 4] getBBox]] 0] > $middle + 10} \
  "calendar groups leave the centre line free"

# keep-outs
# No standard cell lies within the row halo of a macro.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] left bottom right top
  foreach macro $all_macros {
    lassign [box_um [$macro getBBox]] macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right + $halo_x && $right > $macro_left - $halo_x && $bottom < $macro_top + $halo_y && $top > $macro_bottom - $halo_y} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no standard cell within the $halo_x x $halo_y um keep-out of a macro ($intruders found)"

# head bands
for {set pair 0} {$pair < 4} {incr pair} {
  set region [$block findRegion head_band_$pair]
  if {$region eq "NULL"} {
    check 0 "head band $pair exists"
    continue
  }
  lassign [box_um [lindex [$region getBoundaries] 0]] left bottom right top
  lassign [box_um [[dict get $queues [expr {2 * $pair}]] getBBox]] pair_left pair_bottom
  lassign [box_um [[dict get $queues [expr {2 * $pair + 1}]] getBBox]] - - pair_right
  set height [expr {$top - $bottom}]
  check {$height >= 15 - 0.001 && $height <= 20 + 0.001 && abs($left - $pair_left) < $grid && abs($right - $pair_right) < $grid && $pair_bottom - $top <= $halo_y + $grid} \
    [format "head band %d is %.2f um tall, directly south of its pair" $pair $height]
  set members [[lindex [$region getGroups] 0] getInsts]
  set outside 0
  foreach inst $members {
    lassign [box_um [$inst getBBox]] cell_left cell_bottom cell_right cell_top
    if {$cell_left < $left || $cell_right > $right || $cell_bottom < $bottom || $cell_top > $top} { incr outside }
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set port -1
    if {[regexp [setting HEAD_REGISTER_PATTERN] [$inst getName] -> head_port]} { set port $head_port }
    if {[regexp [setting LAUNCH_REGISTER_PATTERN] [$inst getName] -> bit]} { set port [expr {$bit / 64}] }
    if {$port >= 0 && $port / 2 == $pair && [$inst getGroup] eq "NULL"} { incr missing }
  }
  check {[llength $members] > 0 && $outside == 0 && $missing == 0} \
    "head band $pair holds [llength $members] cells, $outside outside it, $missing of its registers left out"
}

# pins
# Returns the edge a port lies on and its position along that edge.
proc pin_side {bterm} {
  global die_left die_bottom die_right die_top
  lassign [box_um [$bterm getBBox]] left bottom right top
  if {$left <= $die_left + 0.001} { return [list west [expr {($bottom + $top) / 2}]] }
  if {$right >= $die_right - 0.001} { return [list east [expr {($bottom + $top) / 2}]] }
  if {$bottom <= $die_bottom + 0.001} { return [list south [expr {($left + $right) / 2}]] }
  if {$top >= $die_top - 0.001} { return [list north [expr {($left + $right) / 2}]] }
  return {inside 0}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_side $bterm] side position
  switch -regexp -matchvar match -- $name {
    {^fp_in_} { set expected west }
    {^ms_} { set expected east }
    {^rc_(desc|class|valid|ready)\[(\d+)\]$} {
      set expected north
      set bit [lindex $match 2]
      set port [switch [lindex $match 1] { desc { expr {$bit / 64} } class { expr {$bit / 3} } default { set bit } }]
      set pair [expr {$port / 2}]
      set channel_left [lindex [box_um [[dict get $queues [expr {2 * $pair}]] getBBox]] 2]
      set channel_right [lindex [box_um [[dict get $queues [expr {2 * $pair + 1}]] getBBox]] 0]
      if {$position < $channel_left || $position > $channel_right} { lappend misplaced "$name (not above channel $pair)" }
    }
    {^clk$} {
      set expected south
      if {abs($position - ($die_left + $die_right) / 2) > 0.5} { lappend misplaced "clk (not at the centre)" }
    }
    default { set expected south }
  }
  if {$side ne $expected} { lappend misplaced "$name ($side)" }
}
check {![llength $misplaced]} "every port on its interface's edge [lrange $misplaced 0 9]"

# scan chains
source $::env(SCAN_CHAINS)
check {[array size scan_chain] == 16} "16 scan chains recorded"

# Returns the register or input port that drives a net through buffers, and
# the number of inverters passed.
proc scan_driver {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return [list register [$inst getName] $inversions]
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} break
    if {[string match INV* $master_name]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return {none {} 0}
}

# Returns the clock port of a register, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    set net [$input getNet]
  }
  return none
}

set core_lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set record $scan_chain($chain)
  set registers [dict get $record registers]
  set previous [list port "scan_in\[$chain\]"]
  set broken {}
  foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      lappend broken "$name is no scan register"
      continue
    }
    lassign [scan_driver [[$inst findITerm SI] getNet]] kind driver inversions
    if {[list $kind $driver] ne $previous || $inversions} { lappend broken "$name SI from $kind $driver" }
    lassign [scan_driver [[$inst findITerm SE] getNet]] kind driver
    if {$driver ne "scan_en"} { lappend broken "$name SE from $kind $driver" }
    if {[clock_port $inst] ne [dict get $record clock]} { lappend broken "$name clocked by [clock_port $inst]" }
    set previous [list register $name]
  }
  lassign [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind driver inversions
  if {[list $kind $driver] ne $previous || $inversions} { lappend broken "scan_out\[$chain\] from $kind $driver" }
  set last [lindex $registers end]
  set ends_on_synchronizer [expr {[string match *u_sync* $last] || [string match *sync_stage* $last]}]
  check {![llength $broken] && !$ends_on_synchronizer && [dict get $record inverting] == [llength $registers] % 2} \
    "scan chain $chain: [llength $registers] registers on [dict get $record clock], stitched in recorded order[expr {[llength $broken] ? ": [lrange $broken 0 2]" : ""}]"
  if {$chain < 15} { lappend core_lengths [llength $registers] }
  incr chained [llength $registers]
}
# Spare cells stay out of the chains and are counted apart.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}
set scan_registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} { incr scan_registers }
}
check {$chained == $scan_registers} "every scan register is in exactly one chain ($chained chained, $scan_registers registers)"
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} \
  "chains 0 to 14 balanced ([tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths])"
set unswapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]] && ![is_spare $inst]} { incr unswapped }
}
check {$unswapped == 0} "every register is a scan register ($unswapped left)"

# spare cells
set chained_names {}
for {set chain 0} {$chain < 16} {incr chain} {
  foreach name [dict get $scan_chain($chain) registers] { dict set chained_names $name 1 }
}
set spares 0
set ties 0
set faults {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  if {[string match TIE* [[$inst getMaster] getName]]} { incr ties } else { incr spares }
  if {[dict exists $chained_names [$inst getName]]} { lappend faults "[$inst getName] in a chain" }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} { lappend faults "[$inst getName] output connected" }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_low [$net getName]]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not tied"
    }
  }
}
check {$spares > 0 && ![llength $faults]} "$spares spare cells and $ties tie cells, inputs tied low, outputs open, none in a chain [lrange $faults 0 2]"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
