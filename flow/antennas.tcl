source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage

# diodes on the global routes, with a margin under the kit's ratios
check_antennas -report_file $out/10_antennas_before.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $out/10_antennas.rpt
estimate_parasitics -global_routing

run_hook antennas
save_stage 10_antennas
report_stage 10_antennas
