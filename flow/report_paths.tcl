source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) paths_$::env(CORNERS).spef]
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set check [expr {$::env(CORNERS) eq "slow" ? "max" : "min"}]
set report [open $::env(PATHS_REPORT) w]
puts $report [format "%8s %8s %8s %8s %8s %8s %8s  %s -> %s" slack launch arrival cells wires macro stages startpoint endpoint]

# one path per endpoint, worst first
foreach path [find_timing_paths -path_delay $check -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path points]
  set launch_pin [get_property [lindex $points 0] pin]
  set launch [get_property [lindex $points 0] arrival]

  # cell and wire delay along the data path
  set cells 0.0
  set wires 0.0
  set macro 0.0
  set stages 0
  set previous $launch
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set name [get_property $pin full_name]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {$instance ne "" && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $step}]
      incr stages
      if {[get_property [get_cells $instance] ref_name] in $macros} {
        set macro [expr {$macro + $step}]
      }
    } else {
      set wires [expr {$wires + $step}]
    }
    set previous $arrival
  }

  puts $report [format "%8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8d  %s -> %s" \
    [get_property $path slack] $launch $previous $cells $wires $macro $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay $check -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap} -digits 1 > $::env(PATHS_REPORT).full
