# The standard cells must come first in HANDOFF_LIBS. The first Liberty read
# sets the session's units, and the SDC is in their ps and fF, while the SRAM
# views are in ns and pF.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design quena_rcs
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

set_cmd_units -time ns
puts [format "worst setup slack %.6f ns" [worst_slack -max]]
puts [format "worst hold slack %.6f ns" [worst_slack -min]]
