source [file join [file dirname [info script]] common.tcl]

# one corner a session, or every view gets the slow clock-to-output
set corner $::env(FLOW_CORNER)
foreach lib $platform(libs_$corner) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)

# the routed tree's latency goes into the view, and the port budgets count from it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform(rc)
# the slow and fast views read the extraction at sign-off's capacitance scale of their corner
set spef $::env(FLOW_SPEF)
if {$corner ne "typical"} {
    set spef [file rootname $spef]_$corner.spef
}
read_spef $spef
run_hook abstract

# mean insertion of the registers behind each clock pin, which the top's trunk balance reads
set file [open $out/${design}_$corner.insertion w]
foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    set late 0.0
    set early 0.0
    foreach pin $pins {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set count [llength $pins]
    puts $file [format "%s %d max %.4f min %.4f" [get_name $clock] $count [expr {$late / $count}] [expr {$early / $count}]]
}
close $file

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
