# usage: VIEWS_DIR=build/handoff VIEW_LIBS="quena_rcs_slow.lib quena_rcs_fast.lib" FLOW_CONFIG=flow/config.mk \
#          openroad -no_init -exit scripts/check_views.tcl
# VIEWS_DIR holds quena_rcs.odb, .lef, .v, .spef and .gds, and VIEW_LIBS names
# the timing models in it, or by full path. The GDS is read by
# scripts/gds_references.py under PYTHON_EXE, which needs the klayout module.

set checks 0
set failures 0

# Runs one check. The body returns its verdict and a figure, and a body that
# stops on an error fails as unable to run.
proc check {name body} {
  global checks failures
  incr checks
  if {[catch {uplevel #0 $body} result]} {
    set result [list 0 "cannot run: [lindex [split $result "\n"] 0]"]
  }
  lassign $result passed figure
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $figure"
  if {!$passed} { incr failures }
}

proc view {file} {
  set path [file join $::env(VIEWS_DIR) $file]
  if {![file isfile $path]} { error "missing file $path" }
  return $path
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc first {items} {
  return [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Compares a view's port bits with the database's, by name and direction.
proc compare_ports {view_bits expected} {
  set missing {}
  set extra {}
  set turned {}
  dict for {bit direction} $expected {
    if {![dict exists $view_bits $bit]} {
      lappend missing $bit
    } elseif {[dict get $view_bits $bit] ne $direction} {
      lappend turned "$bit [dict get $view_bits $bit]"
    }
  }
  dict for {bit direction} $view_bits {
    if {![dict exists $expected $bit]} { lappend extra $bit }
  }
  if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
    return [list 1 "[dict size $view_bits] bits, names and directions as in the database"]
  }
  set faults {}
  if {[llength $missing]} { lappend faults "[llength $missing] missing ([first $missing])" }
  if {[llength $extra]} { lappend faults "[llength $extra] not in the database ([first $extra])" }
  if {[llength $turned]} { lappend faults "[llength $turned] in the other direction ([first $turned])" }
  return [list 0 [join $faults {, }]]
}

check database {
  read_db [view quena_rcs.odb]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set ports {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supplies [plain [$bterm getName]] $direction
    } else {
      dict set ports [plain [$bterm getName]] $direction
    }
  }
  list [expr {[$block getName] eq "quena_rcs" && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "block %s, die %.3f x %.3f um at (%.3f, %.3f), %d signal ports, %d supply ports" [$block getName] \
      $die_width $die_height [um [$die xMin]] [um [$die yMin]] [dict size $ports] [dict size $supplies]]
}

# abstract
check "lef size" {
  set lef_lib [odb::read_lef [ord::get_db] [view quena_rcs.lef]]
  set macro [$lef_lib findMaster quena_rcs]
  if {$macro eq "NULL"} { error "no macro quena_rcs in quena_rcs.lef" }
  set width [um [$macro getWidth]]
  set height [um [$macro getHeight]]
  list [expr {[$macro getWidth] == [$die dx] && [$macro getHeight] == [$die dy] && [$macro getOrigin] eq {0 0}}] \
    [format "SIZE %.3f BY %.3f, origin %s, die %.3f x %.3f um" $width $height [join [$macro getOrigin]] $die_width $die_height]
}

check "ports quena_rcs.lef" {
  set lef_bits {}
  foreach mterm [$macro getMTerms] {
    dict set lef_bits [plain [$mterm getName]] [string tolower [$mterm getIoType]]
  }
  compare_ports $lef_bits [dict merge $ports $supplies]
}

check "pin shapes quena_rcs.lef" {
  set moved {}
  dict for {name direction} $ports {
    set mterm [$macro findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend moved "$name missing"
      continue
    }
    set lef_box [$mterm getBBox]
    set bterm_box [[$block findBTerm $name] getBBox]
    if {[list [$lef_box xMin] [$lef_box yMin] [$lef_box xMax] [$lef_box yMax]] ne [list [$bterm_box xMin] [$bterm_box yMin] [$bterm_box xMax] [$bterm_box yMax]]} {
      lappend moved [format "%s at (%.3f, %.3f), database (%.3f, %.3f)" $name [um [$lef_box xMin]] [um [$lef_box yMin]] [um [$bterm_box xMin]] [um [$bterm_box yMin]]]
    }
  }
  if {[llength $moved]} {
    list 0 "[llength $moved] of [dict size $ports] signal pins differ from the database's: [first $moved]"
  } else {
    list 1 "[dict size $ports] signal pins, each the database's pin shape"
  }
}

# Each interface has its own edge. Pins on the west and east edges are on the
# pin placer's horizontal layers, those on the north and south edges on its
# vertical layers.
check "pin sides" {
  set settings {}
  foreach file $::env(FLOW_CONFIG) {
    set config [open $file]
    foreach line [split [read $config] "\n"] {
      if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
      }
    }
    close $config
  }
  set side_layers [dict create west [dict get $settings IO_PLACER_H] east [dict get $settings IO_PLACER_H] \
    north [dict get $settings IO_PLACER_V] south [dict get $settings IO_PLACER_V]]
  set south_ports {paddr psel penable pwrite pwdata prdata pready pslverr scan_en scan_in scan_out clk rst_n pclk presetn}
  set misplaced {}
  set sides {west 0 north 0 east 0 south 0}
  dict for {name direction} $ports {
    regexp {^([^\[]+)} $name -> base
    if {[string match fp_in_* $base]} {
      set expected west
    } elseif {[string match ms_* $base]} {
      set expected east
    } elseif {[string match rc_* $base]} {
      set expected north
    } elseif {$base in $south_ports} {
      set expected south
    } else {
      lappend misplaced "$name (no interface)"
      continue
    }
    set mterm [$macro findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend misplaced "$name (not in the abstract)"
      continue
    }
    set box [$mterm getBBox]
    set touched {}
    if {[$box xMin] == 0} { lappend touched west }
    if {[$box xMax] == [$macro getWidth]} { lappend touched east }
    if {[$box yMin] == 0} { lappend touched south }
    if {[$box yMax] == [$macro getHeight]} { lappend touched north }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    set off_layer 0
    foreach layer $layers {
      if {$layer ni [dict get $side_layers $expected]} { set off_layer 1 }
    }
    if {$expected ni $touched || $off_layer || ![llength $layers]} {
      lappend misplaced "$name on [expr {[llength $touched] ? [join $touched /] : {no edge}}] [join $layers /], wants $expected [join [dict get $side_layers $expected] /]"
    } else {
      dict incr sides $expected
    }
  }
  list [expr {![llength $misplaced]}] "[join [lmap {side count} $sides { list $side $count }] {, }] on their edge and layer[expr {[llength $misplaced] ? ", [llength $misplaced] misplaced: [first $misplaced]" : ""}]"
}

# The tolerances are the half widths of the regions that flow/pins.tcl gives
# these pins about the middle of the south edge.
check "clock pins" {
  set middle [expr {[$macro getWidth] / 2.0}]
  set off {}
  set figures {}
  foreach {name tolerance} {clk 0.2 rst_n 3 pclk 3 presetn 3} {
    set mterm [$macro findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend off "$name not in the abstract"
      continue
    }
    set box [$mterm getBBox]
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2.0 - $middle}]]
    lappend figures [format "%s %+.3f" $name $offset]
    if {abs($offset) > $tolerance || [$box yMin] != 0} { lappend off "$name beyond $tolerance um" }
  }
  list [expr {![llength $off]}] "from the middle of the south edge (um): [join $figures {, }][expr {[llength $off] ? "; [join $off {, }]" : ""}]"
}

# timing models
proc library_names {} {
  set names {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend names [[$iterator next] name]
  }
  $iterator finish
  return $names
}

set timing_models [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : {}}]
if {![llength $timing_models]} {
  check "timing models" { error "VIEW_LIBS names no Liberty file" }
}
foreach file $timing_models {
  check "ports [file tail $file]" {
    set known [library_names]
    read_liberty [view $file]
    set library ""
    foreach name [library_names] {
      if {$name ni $known} { set library $name }
    }
    if {$library eq ""} { error "no new library read from $file" }
    set lib_bits {}
    foreach pin [get_lib_pins -quiet $library/quena_rcs/*] {
      set name [plain [get_property $pin name]]
      if {[$pin is_bus] || [dict exists $supplies $name]} continue
      dict set lib_bits $name [string map {bidirect inout tristate output} [get_property $pin direction]]
    }
    if {![dict size $lib_bits]} { error "no cell quena_rcs in library $library" }
    compare_ports $lib_bits $ports
  }
}

# netlist
check "ports quena_rcs.v" {
  set netlist [open [view quena_rcs.v]]
  set text [read $netlist]
  close $netlist
  if {![regexp {module\s+quena_rcs\s*\(([^;]*)\)\s*;} $text -> header]} { error "no module quena_rcs header" }
  set header_names [lsort [regsub -all {[\s,]+} [string trim $header] { }]]
  set declared {}
  set verilog_bits {}
  foreach {-> direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);} $text] {
    foreach name [split [regsub -all {\s} $names {}] ,] {
      lappend declared $name
      if {$range eq ""} {
        dict set verilog_bits $name $direction
        continue
      }
      regexp {\[(\d+):(\d+)\]} $range -> msb lsb
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set verilog_bits "$name\[$bit\]" $direction
      }
    }
  }
  if {[lsort $declared] ne $header_names} {
    list 0 "header lists [join $header_names], declared are [join [lsort $declared]]"
  } else {
    compare_ports $verilog_bits $ports
  }
}

# The flow leaves taps, fill and decap out of the netlist: cells of a
# physical-only type or without a signal pin.
check "instances quena_rcs.v" {
  set logical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {$signal} { dict set logical [plain [$inst getName]] [$master getName] }
  }
  # Statements start one space in, and their continuation lines further in.
  set netlist_cells {}
  set unparsed {}
  set keywords {module endmodule input output inout wire assign supply0 supply1}
  foreach line [split $text "\n"] {
    if {![regexp {^ ?(\S+)} $line -> word] || $word in $keywords} continue
    if {[regexp {^ (\S+) \\?(\S+)\s*\(} $line -> master name]} {
      dict set netlist_cells $name $master
    } else {
      lappend unparsed [string trim $line]
    }
  }
  set missing {}
  set extra {}
  set swapped {}
  dict for {name master} $logical {
    if {![dict exists $netlist_cells $name]} {
      lappend missing $name
    } elseif {[dict get $netlist_cells $name] ne $master} {
      lappend swapped "$name [dict get $netlist_cells $name]"
    }
  }
  dict for {name master} $netlist_cells {
    if {![dict exists $logical $name]} { lappend extra $name }
  }
  set faults {}
  if {[llength $unparsed]} { lappend faults "[llength $unparsed] lines unparsed ([first $unparsed])" }
  if {[llength $missing]} { lappend faults "[llength $missing] missing ([first $missing])" }
  if {[llength $extra]} { lappend faults "[llength $extra] not in the database ([first $extra])" }
  if {[llength $swapped]} { lappend faults "[llength $swapped] of another cell ([first $swapped])" }
  list [expr {![llength $faults]}] "[dict size $netlist_cells] instances against [dict size $logical] in the database less physical-only cells[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
}
unset -nocomplain text

# parasitics
# Every net with routing must have exactly one D_NET, and no other net may.
# The whole file is read line by line, which takes about 15 s.
check "nets quena_rcs.spef" {
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set routed [plain [$net getName]] 1 }
  }
  set spef [open [view quena_rcs.spef]]
  set design ""
  set name_map {}
  set spef_nets {}
  set section header
  while {[gets $spef line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[regexp {^\*D_NET\s+(\S+)} $line -> reference]} {
      set name [expr {[dict exists $name_map $reference] ? [dict get $name_map $reference] : $reference}]
      dict incr spef_nets [plain $name]
    } elseif {$section eq "map"} {
      if {[regexp {^(\*\d+)\s+(\S+)$} $line -> reference name]} {
        dict set name_map $reference $name
      } else {
        set section body
      }
    } elseif {$line eq "*NAME_MAP"} {
      set section map
    } elseif {[string match {\*DESIGN *} $line]} {
      regexp {"([^"]*)"} $line -> design
    }
  }
  close $spef
  set missing {}
  set extra {}
  set repeated {}
  dict for {name count} $spef_nets {
    if {![dict exists $routed $name]} { lappend extra $name }
    if {$count > 1} { lappend repeated $name }
  }
  dict for {name -} $routed {
    if {![dict exists $spef_nets $name]} { lappend missing $name }
  }
  set faults {}
  if {$design ne "quena_rcs"} { lappend faults "*DESIGN is \"$design\"" }
  if {[llength $extra]} { lappend faults "[llength $extra] not routed in the database ([first $extra])" }
  if {[llength $missing]} { lappend faults "[llength $missing] routed in the database but missing ([first $missing])" }
  if {[llength $repeated]} { lappend faults "[llength $repeated] given twice ([first $repeated])" }
  list [expr {![llength $faults]}] "*DESIGN \"$design\", [dict size $spef_nets] D_NET against [dict size $routed] routed nets[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
}

# layout
# The def2stream merge makes a cell VIA_* for every via, and the SRAM macros
# are empty cells, as the kit draws no layout for them.
check "cells quena_rcs.gds" {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict incr placed [[$inst getMaster] getName] }
  }
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set reader [file join [file dirname [file normalize [info script]]] gds_references.py]
  set tops {}
  set references {}
  foreach line [split [exec -ignorestderr $python $reader [view quena_rcs.gds]] "\n"] {
    set fields [split $line]
    switch [lindex $fields 0] {
      top { lappend tops [lrange $fields 1 end] }
      cell { dict set references [lindex $fields 1] [lindex $fields 2] }
    }
  }
  set vias 0
  set unknown {}
  set counted 0
  set differ {}
  dict for {name count} $references {
    if {[string match VIA_* $name]} {
      incr vias $count
    } elseif {![dict exists $placed $name]} {
      lappend unknown "$name $count"
    } else {
      incr counted $count
    }
  }
  dict for {name count} $placed {
    set found [expr {[dict exists $references $name] ? [dict get $references $name] : 0}]
    if {$found != $count} { lappend differ "$name $found of $count" }
  }
  lassign [lindex $tops 0] top_name left bottom right top
  set faults {}
  if {[llength $tops] != 1 || $top_name ne "quena_rcs"} { lappend faults "top cells [first [lmap entry $tops { lindex $entry 0 }]]" }
  foreach have [list $left $bottom $right $top] want [list 0 0 $die_width $die_height] {
    if {abs($have - $want) > 0.0005} {
      lappend faults "bounding box ($left, $bottom) to ($right, $top)"
      break
    }
  }
  if {[llength $differ]} { lappend faults "reference counts differ for [llength $differ] cells ([first $differ])" }
  if {[llength $unknown]} { lappend faults "[llength $unknown] cells unknown to the database ([first $unknown])" }
  set total [tcl::mathop::+ {*}[dict values $placed]]
  list [expr {![llength $faults]}] "top $top_name ($left, $bottom) to ($right, $top), $counted cell references against $total placed instances, $vias via references[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
}

puts [expr {$failures ? "VIEWS CHECK FAIL ($failures of $checks checks)" : "VIEWS CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
