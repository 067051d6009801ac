# Prints four digests per database. The first covers every instance's name,
# master, location and orientation in name order, so that two builds can be
# compared stage by stage without their run-dependent bytes. The next two
# cover what the first leaves out and the later stages still follow: the
# order in which the database holds its nets and instances, and the order in
# which it hands out the slots of deleted ones. Detailed routing takes nets in
# database order, and new objects fill the free slots, so two builds that
# agree in content but not in these can route differently. The last covers
# the number of wire entries of every routed net, in name order.
package require sha256

proc digest_of {lines} {
  return [string range [sha2::sha256 -hex [join $lines \n]] 0 15]
}

foreach odb $::env(DIGEST_ODBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]

  # content
  set lines {}
  foreach inst [$block getInsts] {
    set location [$inst getLocation]
    lappend lines "[$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]"
  }
  set content [digest_of [lsort $lines]]
  set count [llength $lines]

  # database order
  set lines {}
  set last_net 0
  foreach net [$block getNets] {
    lappend lines [$net getName]
    set last_net [expr {max($last_net, [$net getId])}]
  }
  set last_inst 0
  foreach inst [$block getInsts] {
    lappend lines [$inst getName]
    set last_inst [expr {max($last_inst, [$inst getId])}]
  }
  set last_iterm 0
  foreach iterm [$block getITerms] {
    set last_iterm [expr {max($last_iterm, [$iterm getId])}]
  }
  set order [digest_of $lines]

  # routes
  set lines {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { lappend lines "[$net getName] [$wire count]" }
  }
  set routes [expr {[llength $lines] ? [digest_of [lsort $lines]] : "none"}]

  # free slots, probed in this copy only, which is never written
  set lines {}
  set index 0
  while 1 {
    set id [[odb::dbNet_create $block "digest_probe_$index"] getId]
    incr index
    if {$id > $last_net} break
    lappend lines "net $id"
  }
  set filler [$db findMaster $::env(DIGEST_FILLER)]
  set index 0
  while 1 {
    set inst [odb::dbInst_create $block $filler "digest_probe_$index"]
    incr index
    set ids {}
    foreach iterm [$inst getITerms] { lappend ids [$iterm getId] }
    if {[$inst getId] > $last_inst && [tcl::mathfunc::min {*}$ids] > $last_iterm} break
    lappend lines "inst [$inst getId] $ids"
  }
  set free [expr {[llength $lines] ? [digest_of $lines] : "none"}]

  set stage [file tail [file dirname $odb]]/[file rootname [file tail $odb]]
  puts [format "%-28s %6d instances  %s  order %s  free %s  routes %s" $stage $count $content $order $free $routes]
  odb::dbDatabase_destroy $db
}
