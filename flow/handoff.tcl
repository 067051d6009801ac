source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
file mkdir $::env(HANDOFF_DIR)

if {$::env(HANDOFF_VIEW) eq "timing"} {
  # One corner is loaded in this session, since with several the fast view
  # took the slow clock-to-output. The SDC has no driving cell on the ports,
  # or every arc would carry the clock port's driver.
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_DIR)/$::env(HANDOFF_LIBRARY).lib
} else {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/quena_rcs.lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_DIR)/quena_rcs.v
}
