# The registers on the partition's free clk_core (the input registers, the capture block's
# counters, the configuration's event pulses) sit beside the clock port and must see the edge
# when the registers behind the gates do, about 1.8 ns later. Balanced by the tree builder,
# the ungated tree took 16 to 47 cells from layout to layout, all toggling in every cycle. They
# leave the port's net before the tree is built and get a branch of their own: a chain of
# delay cells from the port and a leaf buffer for each group of them.

proc free_pin_name {iterm} {
    string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc free_branch_pins {} {
    global free_branch_clock platform
    set port_net [[[ord::get_db_block] findBTerm $free_branch_clock] getNet]
    set pins {}
    foreach iterm [$port_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && [$master getName] ne $platform(clock_gate)} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc detach_free_pins {} {
    set ::free_pins [free_branch_pins]
    foreach iterm $::free_pins {
        $iterm disconnect
    }
    puts "free branch: [llength $::free_pins] register clock pins taken off the tree builder's net"
}

proc free_cell {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkfree_$name"]
    set net [odb::dbNet_create $block "clkfree_net_$name"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# groups of up to the cluster size in the order of their position, a leaf buffer at the middle
# of each, all on one net that the delay chain drives
proc build_free_branch {} {
    global free_branch_clock free_branch_leaf cts_cluster_size
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $free_branch_clock] getNet]
    set placed {}
    foreach iterm $::free_pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list $x $y $iterm]
    }
    set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
    set box [[$block findBTerm $free_branch_clock] getBBox]
    set trunk [free_cell root $free_branch_leaf [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $port_net]
    set index 0
    while {[llength $placed]} {
        set group [lrange $placed 0 [expr {$cts_cluster_size - 1}]]
        set placed [lrange $placed $cts_cluster_size end]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set leaf [free_cell "leaf_$index" $free_branch_leaf $x $y $trunk]
        foreach item $group {
            [lindex $item 2] connect $leaf
        }
        incr index
    }
    detailed_placement
    puts "free branch: $index leaf buffers"
}

proc free_branch_offsets {free own} {
    set offsets {}
    foreach kind {max min} {
        set sum 0.0
        foreach pin $free {
            set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
        }
        set free_mean [expr {$sum / [llength $free]}]
        set sum 0.0
        foreach pin $own {
            set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
        }
        lappend offsets [expr {$sum / [llength $own] - $free_mean}]
    }
    return $offsets
}

proc worst {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# the cell just ahead of the root buffer leaves, and the root takes its input net again
proc remove_free_delay {} {
    set block [ord::get_db_block]
    set root [[$block findInst clkfree_root] findITerm A]
    set net [$root getNet]
    set cell [[$net getFirstOutput] getInst]
    set input [[$cell findITerm A] getNet]
    $root disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $root connect $input
}

# Delay cells go in at the root buffer's input while the branch's registers stay earlier than
# the others at both corners (slow: latest arrivals, fast: earliest), then trim cells as long
# as each lowers the larger of the two offsets.
# the branch's register clock pins and the others', as timing sees them
proc free_branch_sets {} {
    global free_branch_clock
    set block [ord::get_db_block]
    set free {}
    set own {}
    set names [lmap iterm $::free_pins {string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    foreach pin [all_registers -clock $free_branch_clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        if {[string map {\\ {}} [get_full_name $pin]] in $names} {
            lappend free $pin
        } else {
            lappend own $pin
        }
    }
    if {[llength $free] != [llength $::free_pins]} {
        error "free branch: [llength $free] of [llength $::free_pins] register clock pins found in timing"
    }
    return [list $free $own]
}

# After later changes to the tree, trim cells ahead of the root buffer leave as long as each
# removal lowers the larger offset; a cell whose output feeds anything but the root stays.
proc retrim_free_branch {} {
    global free_branch_trim free_branch_fine
    set block [ord::get_db_block]
    lassign [free_branch_sets] free own
    foreach inst [$block getInsts] {
        if {[string match clkfree_* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    set root [[$block findInst clkfree_root] findITerm A]
    estimate_parasitics -placement
    set offsets [free_branch_offsets $free $own]
    set removed 0
    while {1} {
        set net [$root getNet]
        set cell [[$net getFirstOutput] getInst]
        if {[[$cell getMaster] getName] ne $free_branch_trim || [llength [$net getITerms]] != 2} break
        remove_free_delay
        estimate_parasitics -placement
        set moved [free_branch_offsets $free $own]
        if {[worst $moved] >= [worst $offsets]} {
            # a finer cell in its place, or the trim cell back
            set kept $free_branch_trim
            foreach cell [list $free_branch_fine $free_branch_trim] {
                insert_buffer -buffer_cell $cell -load_pins [get_pins [free_pin_name $root]] \
                    -buffer_name clkfree_delay -net_name clkfree_delay_net
                estimate_parasitics -placement
                set moved [free_branch_offsets $free $own]
                if {$cell eq $free_branch_trim || [worst $moved] < [worst $offsets]} {
                    set kept $cell
                    set offsets $moved
                    break
                }
                remove_free_delay
            }
            if {$kept ne $free_branch_trim} {
                puts "free branch: the last trim cell became $kept"
            }
            break
        }
        set offsets $moved
        incr removed
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match clkfree_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts [format "free branch: %d trim cells removed, its registers earlier than the others by %.3f ns slow, %.3f ns fast" \
        $removed {*}$offsets]
}

proc balance_free_branch {} {
    global free_branch_delay free_branch_trim
    set block [ord::get_db_block]
    lassign [free_branch_sets] free own
    set root [get_pins [free_pin_name [[$block findInst clkfree_root] findITerm A]]]
    estimate_parasitics -placement
    set offsets [free_branch_offsets $free $own]
    puts [format "free branch: before balance, its registers earlier than the others by %.3f ns slow, %.3f ns fast" {*}$offsets]
    set counts {}
    foreach cell [list $free_branch_delay $free_branch_trim] stay_early {1 0} {
        set added 0
        while {$added < 20} {
            insert_buffer -buffer_cell $cell -load_pins $root -buffer_name clkfree_delay -net_name clkfree_delay_net
            estimate_parasitics -placement
            set moved [free_branch_offsets $free $own]
            if {$stay_early ? min([lindex $moved 0], [lindex $moved 1]) < 0 : [worst $moved] >= [worst $offsets]} {
                remove_free_delay
                estimate_parasitics -placement
                break
            }
            set offsets $moved
            incr added
        }
        lappend counts $added
    }
    foreach inst [$block getInsts] {
        if {[string match clkfree_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts [format "free branch: %d delay cells and %d trim cells, its registers earlier than the others by %.3f ns slow, %.3f ns fast" \
        {*}$counts {*}$offsets]
}
