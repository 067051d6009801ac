# Shuffles the free slots of a placed database, for the repeatability test of
# the layout: 1,500 nets and 1,500 filler instances are created and then
# deleted in a random order, so that later objects would take their slots in
# that order unless the flow puts the slots in order first.
#
#   CASE_ODB=in.odb CASE_OUT=out.odb [CASE_SEED=20261223] \
#     openroad -no_init -no_splash -exit tests/cases/shuffle_free_slots.tcl
#
# The platform's LEF must already be in the database (any flow result holds it).
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set seed [expr {[info exists ::env(CASE_SEED)] ? $::env(CASE_SEED) : 20261223}]
expr {srand($seed)}

set filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
if {$filler eq "NULL"} {
  puts "shuffle: FAIL, no filler master in the database"
  exit 1
}
set objects {}
for {set i 0} {$i < 1500} {incr i} {
  lappend objects [list net [odb::dbNet_create $block "shuffle_net_$i"]]
  lappend objects [list inst [odb::dbInst_create $block $filler "shuffle_inst_$i"]]
}
set keyed {}
foreach object $objects {
  lappend keyed [list [expr {rand()}] $object]
}
foreach entry [lsort -real -index 0 $keyed] {
  lassign [lindex $entry 1] kind object
  if {$kind eq "net"} {
    odb::dbNet_destroy $object
  } else {
    odb::dbInst_destroy $object
  }
}
write_db $::env(CASE_OUT)
puts "shuffle: 1500 nets and 1500 instances created and deleted in random order (seed $seed)"
