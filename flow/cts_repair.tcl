source [file join [file dirname [info script]] common.tcl]

# the port budgets count from the built tree
set ::clock_tree_built 1
open_stage
estimate_parasitics -placement

# setup first, then hold with a margin for the SRAMs' long hold times
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
run_hook cts_repair
save_stage 8_cts_repair
report_stage 8_cts_repair
