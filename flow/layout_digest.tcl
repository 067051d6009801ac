# Prints one digest per database over every instance's name, master,
# location and orientation, in name order, so that two builds can be
# compared stage by stage without their run-dependent bytes.
package require sha256

foreach odb $::env(DIGEST_ODBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set lines {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set location [$inst getLocation]
    lappend lines "[$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]"
  }
  set digest [string range [sha2::sha256 -hex [join [lsort $lines] \n]] 0 15]
  set stage [file tail [file dirname $odb]]/[file rootname [file tail $odb]]
  puts [format "%-28s %6d instances  %s" $stage [llength $lines] $digest]
  odb::dbDatabase_destroy $db
}
