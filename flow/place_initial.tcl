source [file join [file dirname [info script]] common.tcl]

open_stage

# a first placement, only to give the scan chains their order
global_placement -density $placement_density -skip_io
if {[info exists ungated_sink_inset]} {
    place_ungated_sinks $root_gate_pattern $ungated_sink_inset
}

run_hook place_initial
save_stage 4_place_initial
