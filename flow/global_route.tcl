source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage

# routing room by layer: the pin layers Metal2 and Metal3 are kept freer
# than the upper layers, which shortens detailed routing
foreach {layer share} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $out/9_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

run_hook global_route
save_stage 9_global_route
report_stage 9_global_route
