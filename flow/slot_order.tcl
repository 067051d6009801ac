# A new net or instance takes the slot of the last one deleted, and the
# order of those slots follows the history of the run, which global placement
# leaves dependent on the machine and the thread count. Every free slot is
# taken here and handed back from the highest, so that new objects fill them
# from the lowest up, whatever the history.
proc order_free_slots {} {
  set block [ord::get_db_block]

  set last_net 0
  foreach net [$block getNets] {
    set last_net [expr {max($last_net, [$net getId])}]
  }
  set nets {}
  while 1 {
    set net [odb::dbNet_create $block "free_slot_[llength $nets]"]
    lappend nets [list [$net getId] $net]
    if {[$net getId] > $last_net} break
  }
  foreach entry [lsort -integer -decreasing -index 0 $nets] {
    odb::dbNet_destroy [lindex $entry 1]
  }

  # Instance slots are filled with fillers, whose supply pins take the
  # slots of deleted pins too.
  set last_inst 0
  foreach inst [$block getInsts] {
    set last_inst [expr {max($last_inst, [$inst getId])}]
  }
  set last_iterm 0
  foreach iterm [$block getITerms] {
    set last_iterm [expr {max($last_iterm, [$iterm getId])}]
  }
  set filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
  set insts {}
  while 1 {
    set inst [odb::dbInst_create $block $filler "free_slot_[llength $insts]"]
    lappend insts [list [$inst getId] $inst]
    set iterm_ids [lmap iterm [$inst getITerms] { $iterm getId }]
    if {[$inst getId] > $last_inst && [tcl::mathfunc::min {*}$iterm_ids] > $last_iterm} break
  }
  foreach entry [lsort -integer -decreasing -index 0 $insts] {
    odb::dbInst_destroy [lindex $entry 1]
  }
  utl::info FLW 941 "free slots put in order: [expr {[llength $nets] - 1}] nets, [expr {[llength $insts] - 1}] instances"
}
