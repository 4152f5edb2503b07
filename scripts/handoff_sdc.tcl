foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Port budgets count from the register nearest the mean clock arrival. It is picked here on the
# routed layout with this corner's parasitics, as in the sign-off session of the same corner.
# The mode comes from SIGNOFF_MODE in the environment.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT_SDC)
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
