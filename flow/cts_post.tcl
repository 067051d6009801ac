set block [ord::get_db_block]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock trunk
# The clock port's own driver is weak, and the tree's root lies near the
# core centre. A buffer right at the south pin drives the trunk there, under
# a rule of double spacing, and the router keeps it on M5 and M6.
set dbu [$block getDbUnitsPerMicron]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([[$block getCoreArea] yMin] / double($dbu)) + 1.0}]
insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net clk -location [list $pin_x $pin_y] -buffer_name clkbuf_trunk
foreach iterm [[$block findNet clk] getITerms] {
  set trunk_buffer [$iterm getInst]
}
set trunk [[$trunk_buffer findITerm Y] getNet]
# Double spacing only: the deck forbids M4 wires of an even multiple of the
# minimum width, which the trunk's jogs took at double width.
create_ndr -name clock_trunk -spacing {*2}
assign_ndr -ndr clock_trunk -net [$trunk getName]
utl::info FLW 953 "clock trunk [$trunk getName] driven by [$trunk_buffer getName] at [format %.2f $pin_x] um"

# ungated leaf buffers
# The walk starts at the clock port and follows the tree's buffers and
# inverters. It stops at clock gates, so only buffers whose input net is
# in the free part of the tree are kept, and only those that drive
# registers.
set leaves {}
set front [list [$block findNet clk]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} continue
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set out_net [$output getNet]
      lappend next $out_net
      foreach load [$out_net getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  set front $next
}
if {![llength $leaves]} {
  utl::error FLW 951 "no ungated leaf buffer found on clk"
}

# macros back on the tree
# A macro clock pin loads 25 fF, more than a whole leaf cluster, so each
# macro gets a buffer of its own next to its clock pins. The buffer's input
# joins the tree MACRO_CLOCK_LEVELS_UP levels above the nearest ungated
# leaf buffer, so the macro is clocked a little ahead of the registers
# around it and meets its input hold by skew instead of by buffers.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set pins_by_macro {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend pins_by_macro $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $pins_by_macro {
  set macro [$block findInst $inst_name]
  set iterms [lmap pin_name $pin_names { $macro findITerm $pin_name }]
  lassign [center_of [lindex $iterms 0]] x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [center_of $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set source [[$best findITerm A] getNet]
  for {set level 1} {$level < $::env(MACRO_CLOCK_LEVELS_UP)} {incr level} {
    set driver NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set source [[$driver findITerm A] getNet]
  }

  # The buffer stands just outside the macro's keep-out, level with its clock
  # pin, on the side that the pin faces.
  set macro_box [$macro getBBox]
  set halo [expr {round($::env(MACRO_CLOCK_BUFFER_GAP_UM) * $dbu)}]
  set buffer_x [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMax] + $halo : [$macro_box xMin] - $halo - [$buffer_master getWidth]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  utl::info FLW 952 [format "%s clocked by clkbuf_macro_%d from %s, %.1f um from %s" $inst_name $index [$source getName] \
    [expr {$best_distance / double($dbu)}] [$best getName]]
  incr index
}
global_connect

# leaf buffers far from their registers
# The tree builder puts each leaf buffer at the centre of its cluster, and
# legalisation can push it out of a narrow strip beside a macro to the far
# side: in the first build of this flow the leaf buffer of a front-panel
# prefetch entry stood 20 um east of its registers, across the front-panel
# macros, and its routed net reached 62 ps of slew at TT against the 60 ps
# bar (doc/plan.rst, Clock tree). A leaf buffer is taken back to the centre
# of its sinks when it stands more than CLOCK_LEAF_REACH_UM from it, or when
# a macro lies between the two, and the detailed placement below legalises
# it there. Gated leaves count too: every clock buffer whose net drives a
# register clock pin is a leaf here.
set reach [expr {$::env(CLOCK_LEAF_REACH_UM) * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$load getMaster] getName]]} { incr registers }
    lappend sinks [center_of $load]
  }
  if {!$registers} continue
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  set sink_x [expr {$sum_x / [llength $sinks]}]
  set sink_y [expr {$sum_y / [llength $sinks]}]
  lassign [center_of $inst] x y
  set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
  set across 0
  set lo_x [expr {min($x, $sink_x)}]
  set hi_x [expr {max($x, $sink_x)}]
  set lo_y [expr {min($y, $sink_y)}]
  set hi_y [expr {max($y, $sink_y)}]
  foreach box $macro_boxes {
    lassign $box box_lo_x box_lo_y box_hi_x box_hi_y
    # a macro lies between when it cuts the box of the two points right
    # through, in x or in y
    if {($box_lo_x > $lo_x && $box_hi_x < $hi_x && $box_lo_y < $hi_y && $box_hi_y > $lo_y) ||
        ($box_lo_y > $lo_y && $box_hi_y < $hi_y && $box_lo_x < $hi_x && $box_hi_x > $lo_x)} {
      set across 1
    }
  }
  if {$distance <= $reach && !$across} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$sink_x - $width / 2}] [expr {$sink_y - $height / 2}]
  utl::info FLW 955 [format "leaf buffer %s taken %.1f um to the centre of its %d sinks%s" [$inst getName] \
    [expr {$distance / double($dbu)}] [llength $sinks] [expr {$across ? ", across a macro" : ""}]]
  incr moved
}
utl::info FLW 956 "$moved leaf buffers taken to their sinks"

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set ::env(SCAN_HOLD_SDC) $::env(FLOW_SDC)
source [file join [file dirname [info script]] scan_hold.tcl]

# Scan shift paths get their hold repair in this mode, so the enable stays
# free here while the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_min_period
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
