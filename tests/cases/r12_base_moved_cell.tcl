# deliberate test fault: one filler of the release 1.1 layout moved by one site
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + 54}] [lindex $location 1]
    puts "moved [$inst getName]"
    break
  }
}
write_db $::env(CASE_OUT)
