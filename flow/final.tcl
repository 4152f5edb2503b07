source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
check_placement
run_hook final

# database and DEF before extraction, which drops the router's patches
save_stage $design
write_verilog -remove_cells $fill_cells $out/$design.v

extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $out/$design.spef
read_spef $out/$design.spef
report_stage $design
