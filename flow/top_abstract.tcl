source [file join [file dirname [info script]] common.tcl]

# one corner a session, with the partition's view of the same corner
set corner $::env(FLOW_CORNER)
foreach lib [concat $platform(libs_$corner) $::env(FLOW_BLOCK_LIBS_$corner)] {
    read_liberty $lib
}
read_db $::env(FLOW_IN)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform(rc)
# as for the partition, FLOW_SPEF names the typical extraction and the other corners sit beside it
set spef $::env(FLOW_SPEF)
if {$corner ne "typical"} {
    set spef [file rootname $spef]_$corner.spef
}
read_spef $spef
run_hook abstract

# the model drops exceptions with -to, such as the crossing bounds, and is tighter where they applied
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
