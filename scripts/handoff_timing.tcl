# the hand-off constraints of one mode and corner, read alone with the level's netlist and parasitics
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_sdc $::env(HANDOFF_CHECK_SDC)
read_spef $::env(HANDOFF_SPEF)

report_parasitic_annotation
puts [format "slack setup %.6f" [worst_slack -max]]
puts [format "slack hold %.6f" [worst_slack -min]]
