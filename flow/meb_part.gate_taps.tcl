# The tree builder balances the root gates by chains of buffers ahead of them, and those
# toggle in every cycle, idle or not. Each root gate moves to the earliest point of the
# ungated tree, no later than where it was, at which its enable keeps a margin (the clock
# port, or a net of the free branch's delay chain), and the delay it had ahead of it goes
# behind it, where it stops with the gate. The chains left without loads are removed.

proc tap_pin_name {iterm} {
    string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tap_mean_arrivals {pins} {
    set means {}
    foreach kind {max min} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
        }
        lappend means [expr {$sum / [llength $pins]}]
    }
    return $means
}

# clock gates reached from the port through the tree builder's buffers
proc tap_root_gates {} {
    global platform free_branch_clock
    set nets [list [[[ord::get_db_block] findBTerm $free_branch_clock] getNet]]
    set gates {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $platform(clock_gate) && [[$iterm getMTerm] getName] ne $platform(clock_gate_test_pin)} {
                lappend gates $inst
            } elseif {[string match clkbuf_* [$inst getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $gates
}

# the port's net and the nets of the free branch's delay chain, in order of latency
proc tap_points {} {
    global free_branch_clock
    set net [[[ord::get_db_block] findBTerm $free_branch_clock] getNet]
    set taps {}
    while {1} {
        lappend taps $net
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clkfree_delay* [[$iterm getInst] getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    return $taps
}

proc tap_latency {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    get_property [get_pins [tap_pin_name $driver]] arrival_max_rise
}

proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc gate_offsets {pins target} {
    lmap want $target have [tap_mean_arrivals $pins] {expr {$want - $have}}
}

proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

proc gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [tap_pin_name $iterm]]
        }
    }
    return $loads
}

# A buffer takes the gate's loads where that brings them closer to their old arrivals. Delay
# cells then go in behind the gate while the loads stay early at both corners, and trim cells
# as long as each lowers the larger offset.
proc balance_gate {gate loads target} {
    global gate_tap_driver gate_tap_delay gate_tap_trims
    set pins [lmap iterm $loads {get_pins [tap_pin_name $iterm]}]
    set offsets [gate_offsets $pins $target]
    set counts {}
    foreach cell [list $gate_tap_driver $gate_tap_delay {*}$gate_tap_trims] stay_early [list 0 1 {*}[lmap cell $gate_tap_trims {expr 0}]] {
        set added 0
        while {$added < 20 && [lindex $offsets 0] > 0 && [lindex $offsets 1] > 0} {
            insert_buffer -buffer_cell $cell -load_pins [gate_loads $gate] -buffer_name clkgate_delay -net_name clkgate_delay_net
            estimate_parasitics -placement
            set moved [gate_offsets $pins $target]
            set early [expr {min([lindex $moved 0], [lindex $moved 1]) >= 0}]
            if {$stay_early ? !$early : [worst_offset $moved] >= [worst_offset $offsets]} {
                remove_gate_delay $gate
                estimate_parasitics -placement
                break
            }
            set offsets $moved
            incr added
            if {$cell eq $gate_tap_driver} break
        }
        lappend counts $added
    }
    puts [format "gate taps: %s, cells behind it %s, its loads early by %.3f ns slow, %.3f ns fast" \
        [$gate getName] [join $counts +] {*}$offsets]
}

# the cell just behind the gate leaves, and the gate drives its output net again
proc remove_gate_delay {gate} {
    set net [[$gate findITerm GCLK] getNet]
    set cell "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set cell [$iterm getInst]
        }
    }
    set output [[$cell findITerm X] getNet]
    set gclk [$gate findITerm GCLK]
    $gclk disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $gclk connect $output
}

proc move_root_gates {} {
    global gate_tap_enable_margin gate_tap_buffer gate_tap_buffer_delay free_branch_clock
    estimate_parasitics -placement
    set taps [tap_points]
    set latencies [lmap net $taps {tap_latency $net}]
    set port_net [lindex $taps 0]
    puts "gate taps: [join [lmap net $taps latency $latencies {format {%s %.3f ns} [$net getName] $latency}] {, }]"

    # where each gate goes, and the arrivals its loads must keep; off the port, the gates of
    # one tap share a buffer, since a delay cell's output cannot drive them
    set moves {}
    set stays {}
    foreach gate [tap_root_gates] {
        set clock [get_pins [tap_pin_name [$gate findITerm CLK]]]
        set enable [get_pins [tap_pin_name [$gate findITerm GATE]]]
        set arrival [get_property $clock arrival_max_rise]
        set slack [get_property $enable slack_max]
        set chosen "NULL"
        foreach net $taps latency $latencies {
            if {$net ne $port_net} {
                set latency [expr {$latency + $gate_tap_buffer_delay}]
            }
            if {$slack - ($arrival - $latency) >= $gate_tap_enable_margin && $latency <= $arrival + 0.05} {
                set chosen $net
                break
            }
        }
        if {$chosen eq "NULL" || $chosen eq [[$gate findITerm CLK] getNet]} {
            puts [format "gate taps: %s stays, clock %.3f ns, enable slack %.3f ns" [$gate getName] $arrival $slack]
            lappend stays [$gate getName]
            continue
        }
        set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set target [tap_mean_arrivals [lmap iterm $loads {get_pins [tap_pin_name $iterm]}]]
        lappend moves [list $gate $chosen $loads $target]
        puts [format "gate taps: %s from %.3f ns to %s, enable slack %.3f ns before" [$gate getName] $arrival [$chosen getName] $slack]
    }

    set shared [dict create]
    foreach move $moves {
        lassign $move gate net
        set clock [$gate findITerm CLK]
        $clock disconnect
        $clock connect $net
        if {$net ne $port_net} {
            dict lappend shared [$net getName] [get_pins [tap_pin_name $clock]]
        }
    }
    puts "gate taps: [llength $moves] root gates moved, [remove_idle_buffers] buffers left without loads removed"
    # the buffer sits beside the chain cell, so that the chain sees its pin and no wire
    dict for {name pins} $shared {
        insert_buffer -buffer_cell $gate_tap_buffer -load_pins $pins -buffer_name clkgate_tap -net_name clkgate_tap_net
        set chain [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
        set gate [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]]
        set buffer [[[$gate findITerm CLK] getNet] getFirstOutput]
        [$buffer getInst] setLocation {*}[$chain getLocation]
        puts "gate taps: [llength $pins] gates behind a buffer on $name"
    }
    # only the moved gates, which are balanced below, go behind a buffer for the fanout limit
    group_port_gates $stays
    detailed_placement
    estimate_parasitics -placement

    foreach move $moves {
        balance_gate [lindex $move 0] [lindex $move 2] [lindex $move 3]
    }
    detailed_placement
    estimate_parasitics -placement
    if {[info exists ::free_pins]} {
        retrim_free_branch
    }
    foreach move $moves {
        set gate [lindex $move 0]
        puts [format "gate taps: %s enable slack %.3f ns" [$gate getName] \
            [get_property [get_pins [tap_pin_name [$gate findITerm GATE]]] slack_max]]
    }
}
