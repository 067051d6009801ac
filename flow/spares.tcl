source [file join [file dirname [info script]] slot_order.tcl]

# The spares are created after the slots are put in order, so that they take
# them in order too.
order_free_slots

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# island contents
set island_masters {}
foreach name $::env(SPARE_ISLAND_CELLS) {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 942 "no spare cell $name"
  }
  lappend island_masters $master
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# An island is two rows of cells, about half the island's cell width long.
set ::spare_island_width 0
foreach master $island_masters {
  incr ::spare_island_width [$master getWidth]
}
set ::spare_island_width [expr {$::spare_island_width / 2 + [$tie_master getWidth] + 4 * $site_width}]
set ::spare_island_height [expr {2 * $row_height}]

# Islands stay clear of the macros by their keep-out and 2 um more, and out
# of the head bands unless they belong to one.
set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE_UM) * $dbu)}]
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set bands {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend bands [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend ::spare_blocked [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
}

proc island_fits {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set edge [expr {2 * $dbu}]
  if {$x < [$core xMin] + $edge || $y < [$core yMin] + $edge || \
      $x + $::spare_island_width > [$core xMax] - $edge || $y + $::spare_island_height > [$core yMax] - $edge} {
    return 0
  }
  foreach box $::spare_blocked {
    lassign $box left bottom right top
    if {$x < $right && $x + $::spare_island_width > $left && $y < $top && $y + $::spare_island_height > $bottom} {
      return 0
    }
  }
  return 1
}

# Returns the nearest free place to a point, in steps of 1 um out to 30 um.
proc nearest_fit {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x - $::spare_island_width / 2)}]
  set y [expr {round($y - $::spare_island_height / 2)}]
  for {set reach 0} {$reach <= 30} {incr reach} {
    set best ""
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      foreach dy [lsort -unique [list [expr {$reach - abs($dx)}] [expr {abs($dx) - $reach}]]] {
        set candidate_x [expr {$x + $dx * $dbu}]
        set candidate_y [expr {$y + $dy * $dbu}]
        if {[island_fits $candidate_x $candidate_y]} {
          return [list $candidate_x $candidate_y]
        }
      }
    }
  }
  return ""
}

# island places
# A regular grid covers the standard-cell area. Each unit that a late fix
# most often touches gets two more islands, either side of the centroid of
# its registers, and each head band two inside it.
set anchors {}
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set x0 [expr {$x - $::spare_island_width / 2}]
    set y0 [expr {$y - $::spare_island_height / 2}]
    if {[island_fits $x0 $y0]} {
      lappend anchors [list grid $x0 $y0 ""]
    }
  }
}

set units {
  arbiter  {^u_arbiter\.}
  shaper   {^u_shaper\.}
  calendar {^u_calendar\.}
  output   {^u_output\.(fp|ms)_desc}
  apb      {^u_(apb|regs)\.}
}
foreach {unit pattern} $units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    utl::error FLW 943 "no register of the $unit found for its spares"
  }
  foreach side {-1 1} {
    set place [nearest_fit [expr {$sum_x / $count + $side * 6 * $dbu}] [expr {$sum_y / $count}]]
    if {$place eq ""} {
      utl::error FLW 944 "no room for a spare island near the $unit"
    }
    lappend anchors [list $unit {*}$place ""]
    # The next island of the same unit must not land on this one.
    lappend ::spare_blocked [list [lindex $place 0] [lindex $place 1] \
      [expr {[lindex $place 0] + $::spare_island_width + 2 * $dbu}] [expr {[lindex $place 1] + $::spare_island_height + $dbu}]]
  }
}

foreach band $bands {
  lassign $band name left bottom right top
  foreach fraction {0.25 0.75} {
    set x [expr {round($left + $fraction * ($right - $left) - $::spare_island_width / 2)}]
    set y [expr {round(($bottom + $top) / 2 - $::spare_island_height / 2)}]
    lappend anchors [list $name $x $y $name]
  }
}

# spares
# Every input is tied low by the island's own tie cell, and every output is
# left open. The gates, the tie cell and its net are kept from repair by
# dont_touch. The flip-flops take none, since a dont_touch register stops the
# tree builder, and no repair reaches them, because their clock pin is tied
# and their outputs are open.
set island 0
set kept {}
set kept_nets {}
set spare_count 0
set spare_area 0
foreach anchor $anchors {
  lassign $anchor kind x y band
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]

  set tie [odb::dbInst_create $block $tie_master spare_${island}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block spare_${island}_tie_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  set row_x [list [expr {$x + [$tie_master getWidth] + $site_width}] $x]
  set row 1
  set index 0
  foreach master $island_masters {
    set base [string tolower [regsub {_ASAP7_75t_L$} [$master getName] {}]]
    set spare [odb::dbInst_create $block $master spare_${island}_${base}_$index]
    $spare setLocation [lindex $row_x $row] [expr {$y + $row * $row_height}]
    $spare setPlacementStatus PLACED
    lset row_x $row [expr {[lindex $row_x $row] + [$master getWidth] + $site_width}]
    set row [expr {[lindex $row_x 0] <= [lindex $row_x 1] ? 0 : 1}]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $tie_net
      }
    }
    lappend members $spare
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    incr index
  }
  foreach member $members {
    if {![[$member getMaster] isSequential]} {
      lappend kept $member
    }
  }
  lappend kept_nets $tie_net
  if {$band ne ""} {
    set group [$block findGroup $band]
    foreach member $members {
      $group addInst $member
    }
  }
  utl::info FLW 945 [format "spare island %d (%s) at %.2f %.2f um" $island $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr island
}

# Global connection skips dont_touch cells, so they take it last.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
utl::info FLW 946 [format "%d spare cells in %d islands, %.1f um2" $spare_count $island [expr {$spare_area / double($dbu * $dbu)}]]
