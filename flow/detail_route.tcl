source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage

detailed_route -output_drc $out/11_detail_route_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
check_antennas -report_file $out/11_detail_route_antennas.rpt

run_hook detail_route
save_stage 11_detail_route
