source [file join [file dirname [info script]] common.tcl]

open_stage

# the SRAMs' clock pins are sinks of the register tree and get leaves of their
# own; the tool's hook turns the skew and slew bounds into its own options
set clock_tree_options {}
run_hook clock_tree
if {[info exists cts_buffers]} {
    lappend clock_tree_options -buf_list $cts_buffers
}
if {[info exists clock_trunk]} {
    source [file join [file dirname [info script]] $clock_trunk]
    detach_trunk_pins
}
if {[info exists free_branch]} {
    source [file join [file dirname [info script]] $free_branch]
    detach_free_pins
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$clock_tree_options
if {[info exists clock_trunk]} {
    build_trunk
}
if {[info exists free_branch]} {
    build_free_branch
}

# The tree builder leaves the root gates on the clock port's own net. Where they take it
# over the kit's fanout limit (the eight entry gates of clk_dn), a buffer takes them in
# groups of up to that limit; gates named in keep stay on the port's net.
proc group_port_gates {{keep {}}} {
    global cts_cluster_size platform clock_gate_buffer
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $cts_cluster_size} continue
        set gates [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] getName] eq $platform(clock_gate)
            && [[$iterm getInst] getName] ni $keep ? $iterm : [continue]}}]
        set index 0
        while {[llength $loads] > $cts_cluster_size && [llength $gates] > 1} {
            set group [lrange $gates 0 [expr {$cts_cluster_size - 1}]]
            set gates [lrange $gates $cts_cluster_size end]
            set pins [lmap iterm $group {get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
            insert_buffer -buffer_cell $clock_gate_buffer -load_pins $pins -buffer_name "clkgate_[$bterm getName]_$index" -net_name "clkgate_[$bterm getName]_$index"
            puts "[$bterm getName]: [llength $group] root gates behind a buffer of their own"
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            incr index
        }
    }
}
group_port_gates
detailed_placement
check_placement

# the port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
if {[info exists clock_trunk]} {
    balance_trunk
    detailed_placement
    check_placement
}
if {[info exists free_branch]} {
    balance_free_branch
    detailed_placement
    check_placement
}
if {[info exists gate_taps]} {
    source [file join [file dirname [info script]] $gate_taps]
    move_root_gates
    check_placement
}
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
