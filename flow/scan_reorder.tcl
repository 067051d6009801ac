# Chains were stitched by location before the tree existed, so neighbours in
# a chain often hang on different branches, and every such link needs hold
# buffers. Each chain keeps its registers but takes them again leaf net by
# leaf net, from the latest clock arrival to the earliest, so that no link
# captures on a later clock than it launches on.
set block [ord::get_db_block]
# The stitching record of placement is kept, and read again on every run of
# this stage, since the tree step can start over from the same placement.
if {![file exists $::env(RESULTS_DIR)/scan_chains_placed.tcl]} {
  file copy $::env(RESULTS_DIR)/scan_chains.tcl $::env(RESULTS_DIR)/scan_chains_placed.tcl
}
source $::env(RESULTS_DIR)/scan_chains_placed.tcl

proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [expr {$path eq "NULL" ? 0.0 : [$path arrival]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_synchronizer {inst} {
  return [expr {[string match *u_sync* [$inst getName]] || [string match *sync_stage* [$inst getName]]}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

# Buffers that repair put on old scan links drive nothing once the links
# move, and are removed with their nets.
proc remove_dangling {net} {
  set removed 0
  while {$net ne "NULL" && [loads $net] == 0} {
    set inst [driver $net]
    if {![is_buffer $inst]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Every arrival is read before the first link moves, so the timer is not
# updated between chains.
for {set chain 0} {$chain < 16} {incr chain} {
  set registers [lmap name [dict get $scan_chain($chain) registers] { $block findInst $name }]
  set head($chain) [[[lindex $registers 0] findITerm SI] getNet]

  # leaf nets, latest first, each walked in its old chain order
  set groups {}
  foreach inst $registers {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {net members} $groups {
    lappend ranked [list [clock_arrival [lindex $members 0]] $members]
  }
  set order($chain) {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lappend order($chain) {*}[lindex $entry 1]
  }
  set leaf_nets($chain) [dict size $groups]
}

set record [open $::env(RESULTS_DIR)/scan_chains.tcl.part w]
set removed 0
for {set chain 0} {$chain < 16} {incr chain} {
  set order_list $order($chain)

  # A chain never ends on a synchronizer stage.
  for {set i [expr {[llength $order_list] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_synchronizer [lindex $order_list $i]]} {
      set order_list [concat [lreplace $order_list $i $i] [list [lindex $order_list $i]]]
      break
    }
  }

  # The chain's head is the net that fed its first scan input, after the
  # port buffer, and its tail is the port buffer's input, or the port. The
  # walk back from the port stops at a net with other loads, since repair can
  # put one buffer on both the last register's functional loads and the port,
  # and moving that buffer's input would move those loads too.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail $scan_out
  set net [$scan_out getNet]
  while {[is_buffer [driver $net]] && [loads $net] == 1} {
    set tail [[driver $net] findITerm A]
    set net [$tail getNet]
  }

  # restitch
  set old_nets {}
  set previous $head($chain)
  foreach inst $order_list {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      lappend old_nets $old
    }
    set previous [output_net $inst]
  }
  if {[$tail getNet] ne $previous} {
    lappend old_nets [$tail getNet]
    $tail disconnect
    $tail connect $previous
  }
  foreach name [lsort -unique [lmap net $old_nets { $net getName }]] {
    incr removed [remove_dangling [$block findNet $name]]
  }

  set names [lmap inst $order_list { $inst getName }]
  set fields $scan_chain($chain)
  dict set fields registers $names
  puts $record [list set scan_chain($chain) $fields]
  utl::info FLW 960 "scan chain $chain: [llength $order_list] registers on $leaf_nets($chain) leaf nets"
}
close $record
file rename -force $::env(RESULTS_DIR)/scan_chains.tcl.part $::env(RESULTS_DIR)/scan_chains.tcl
utl::info FLW 961 "$removed buffers removed from old scan links"
