# A new net or instance takes the slot of the last one deleted, and the
# order of those slots follows the history of the run, which global placement
# leaves dependent on the machine and the thread count. Every free slot is
# taken here and handed back from the highest, so that new objects fill them
# from the lowest up, whatever the history.
#
# Deleted slots can also lie above the highest object alive. The table is
# known to be exhausted once every slot above that object has been taken in
# one unbroken run of ids, ending in a run of fresh ones, since fresh slots
# come only after every deleted one.
proc take_free_slots {create last_id} {
  set taken {}
  set above {}
  set fresh_run 0
  while 1 {
    lassign [{*}$create [llength $taken]] object id
    lappend taken [list $id $object]
    if {$id <= $last_id} continue
    if {[llength $above] && $id == [lindex $above end] + 1} {
      incr fresh_run
    } else {
      set fresh_run 0
    }
    lappend above $id
    if {$fresh_run >= 1000} {
      set sorted [lsort -integer $above]
      if {[lindex $sorted 0] == $last_id + 1 && [lindex $sorted end] - [lindex $sorted 0] + 1 == [llength $sorted]} break
    }
  }
  return $taken
}

proc new_net {index} {
  set net [odb::dbNet_create [ord::get_db_block] "free_slot_$index"]
  return [list $net [$net getId]]
}

# Instance slots are filled with fillers, whose supply pins take the slots
# of deleted pins too.
proc new_filler {index} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L] "free_slot_$index"]
  return [list $inst [$inst getId]]
}

proc order_free_slots {} {
  set block [ord::get_db_block]

  set last_net 0
  foreach net [$block getNets] {
    set last_net [expr {max($last_net, [$net getId])}]
  }
  set nets [take_free_slots new_net $last_net]
  foreach entry [lsort -integer -decreasing -index 0 $nets] {
    odb::dbNet_destroy [lindex $entry 1]
  }

  set last_inst 0
  foreach inst [$block getInsts] {
    set last_inst [expr {max($last_inst, [$inst getId])}]
  }
  set insts [take_free_slots new_filler $last_inst]
  foreach entry [lsort -integer -decreasing -index 0 $insts] {
    odb::dbInst_destroy [lindex $entry 1]
  }
  utl::info FLW 941 "free slots put in order: [llength $nets] nets and [llength $insts] instances taken and handed back"
}
