source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage

# plain fill only: the kit's decap cells break Metal1 spacing (M1.b)
filler_placement $fill_cells
global_connect
check_placement

run_hook fill
save_stage 12_fill
