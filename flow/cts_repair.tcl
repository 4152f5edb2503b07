source [file join [file dirname [info script]] common.tcl]

# the port budgets count from the built tree
set ::clock_tree_built 1
open_stage
estimate_parasitics -placement

# The port budgets count from a reference register that the flow picks for both corners
# at once, so it reads the hold of a scan input some 0.15 ns better than sign-off and flat
# timing do (runs/014), and repair leaves such a path at about zero. Where the settings
# ask for it, each scan input gets one delay cell before the flop that it feeds.
if {[info exists scan_in_delay_cell]} {
    set delayed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match "${scan_in_port}*" [$bterm getName]]} continue
        # the port's own buffer comes first
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[[$inst getMaster] isBlock]} continue
            if {[[$inst getMaster] isSequential]} {
                lappend loads $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
                        lappend loads $load
                    }
                }
            }
        }
        foreach load $loads {
            set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
            set pin [get_pins [string map {[ \\[ ] \\]} $name]]
            insert_buffer -buffer_cell $scan_in_delay_cell -load_pins $pin -buffer_name scan_in_delay -net_name scan_in_delay
            lappend delayed $name
        }
    }
    puts "scan input delay cells: [llength $delayed] ([join $delayed {, }])"
}

# design rules on the built tree, then setup, then hold with a margin for the SRAMs' long hold times
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
run_hook cts_repair
save_stage 8_cts_repair
report_stage 8_cts_repair
