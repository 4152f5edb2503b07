source [file join [file dirname [info script]] common.tcl]

open_stage

# the SRAMs' clock pins are sinks of the register tree and get leaves of their
# own; the tool's hook turns the skew and slew bounds into its own options
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$clock_tree_options
detailed_placement
check_placement

# the port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

run_hook cts
save_stage 7_cts
report_stage 7_cts

# the SRAMs' clock pins beside the registers' latency
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_register_clock]} {
            puts [format "macro clock %s: %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
}
