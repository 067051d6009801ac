source [file join [file dirname [info script]] slot_order.tcl]
order_free_slots

# The platform estimates clock wires at 51 ohm/um, and the tree's upper
# levels run on M5 at 19.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers around them. Their clock pins leave the clock net
# here and join the register tree once it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::macro_clock_pins] macro clock pins taken off the clock net"

# clock gates in the tree's threshold flavour
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
  }
}

# stronger event registers
set strong_master [[ord::get_db] findMaster $::env(STRONG_REGISTER_CELL)]
set strong 0
foreach inst [$block getInsts] {
  if {[string match SDFHx1_* [[$inst getMaster] getName]] && [regexp $::env(STRONG_REGISTER_PATTERN) [string map {\\ {}} [$inst getName]]]} {
    $inst swapMaster $strong_master
    incr strong
  }
}
utl::info FLW 954 "$strong registers sized to $::env(STRONG_REGISTER_CELL)"
