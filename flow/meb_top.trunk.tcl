# The clk_core trunk of the top: one buffer at the clock port, and from it a balanced tree
# along the strip above the partitions, so that every partition's clock pin sees the same
# cells and the same wire at any corner. The tree builder takes only the top's own sinks.

proc trunk_block_pins {} {
    global trunk_block trunk_clock
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $trunk_block} continue
        set iterm [$inst findITerm $trunk_clock]
        set box [$iterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm]
    }
    if {[llength $pins] != 4} {
        error "trunk: [llength $pins] clock pins of $trunk_block, four expected"
    }
    lsort -integer -index 0 $pins
}

# the partitions leave the port's net before the tree is built
proc detach_trunk_pins {} {
    set ::trunk_pins [trunk_block_pins]
    foreach pin $::trunk_pins {
        [lindex $pin 2] disconnect
    }
    puts "trunk: [llength $::trunk_pins] partition clock pins taken off the tree builder's net"
}

proc trunk_buffer {name x y input} {
    global trunk_buffer
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] "clktrunk_$name"]
    set net [odb::dbNet_create $block "clktrunk_net_$name"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    return $net
}

proc build_trunk {} {
    global trunk_clock trunk_offset trunk_span
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set ::trunk_cells {}

    # positions from the pins: the centre between the middle two, a branch between each pair
    lassign [lmap pin $::trunk_pins {lindex $pin 0}] x0 x1 x2 x3
    set y [expr {[tcl::mathfunc::max {*}[lmap pin $::trunk_pins {lindex $pin 1}]] + int($trunk_offset * $dbu)}]
    set port [$block findBTerm $trunk_clock]
    set port_net [$port getNet]
    set box [$port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {min([$box yMin], [$core yMax] - 4 * $dbu)}]

    set root [trunk_buffer root $port_x $port_y $port_net]

    # repeaters on the run from the port to the centre where it is longer than one buffer drives
    set centre_x [expr {($x1 + $x2) / 2}]
    set run [expr {abs($centre_x - $port_x) + abs($y - $port_y)}]
    set repeaters [expr {int(ceil($run / ($trunk_span * $dbu))) - 1}]
    set feed $root
    for {set index 1} {$index <= $repeaters} {incr index} {
        set x [expr {$port_x + ($centre_x - $port_x) * $index / ($repeaters + 1)}]
        set feed [trunk_buffer "mid_$index" $x $y $feed]
    }
    set centre [trunk_buffer centre $centre_x $y $feed]
    set west [trunk_buffer west [expr {($x0 + $x1) / 2}] $y $centre]
    set east [trunk_buffer east [expr {($x2 + $x3) / 2}] $y $centre]
    foreach pin $::trunk_pins branch [list $west $west $east $east] index {0 1 2 3} {
        set leaf [trunk_buffer "leaf_$index" [lindex $pin 0] $y $branch]
        [lindex $pin 2] connect $leaf
    }
    detailed_placement
    foreach inst $::trunk_cells {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lassign [$inst getLocation] x_placed y_placed
        puts [format "trunk: %s at %.2f %.2f um" [$inst getName] [expr {$x_placed / double($dbu)}] [expr {$y_placed / double($dbu)}]]
    }
}

# the view's clock tree table at the pin's slew, the mean of its shortest and longest branch
proc view_insertion {lib slew} {
    global trunk_clock
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$trunk_clock\")" $text]
    if {$start < 0} {
        error "trunk: no pin $trunk_clock in $lib"
    }
    set insertion {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $start]
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "trunk: no $kind table for $trunk_clock in $lib"
        }
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
        if {![regexp $pattern $text -> index]} {
            error "trunk: no template $template in $lib"
        }
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set low [lindex $index [expr {$i - 1}]]
                set high [lindex $index $i]
                set fraction [expr {($slew - $low) / ($high - $low)}]
                set value [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
                break
            }
        }
        lappend insertion $value
    }
    expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}
}

# Mean insertion of the partition's registers behind its pin. The view gives only the
# shortest and longest branch, whose mean read 0.07 ns under the registers' own mean at
# the slow corner, so the partition's views carry that mean for an ideal clock edge, and
# the view's table adds what the pin's slew changes.
proc block_insertion {corner kind slew} {
    global trunk_clock
    set lib [lindex $::env(FLOW_BLOCK_LIBS_$corner) 0]
    set file [open $::env(FLOW_BLOCK_INSERTION_$corner)]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {[lindex $line 0] eq $trunk_clock} {
            set mean [lindex $line [expr {[lsearch $line $kind] + 1}]]
            return [expr {$mean + [view_insertion $lib $slew] - [view_insertion $lib 0.0]}]
        }
    }
    error "trunk: no $trunk_clock in $::env(FLOW_BLOCK_INSERTION_$corner)"
}

proc pin_name {iterm} {
    string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {pins property} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $property]}]
    }
    expr {$sum / [llength $pins]}
}

# how much later the partitions' registers see the clock than the top's own, at the slow
# corner (latest arrivals) and at the fast one (earliest)
proc trunk_offsets {block_pins own_pins} {
    set offsets {}
    foreach corner {slow fast} kind {max min} {
        set slew [get_property [lindex $block_pins 0] slew_${kind}_rise]
        set partition [expr {[mean_arrival $block_pins arrival_${kind}_rise] + [block_insertion $corner $kind $slew]}]
        lappend offsets [expr {$partition - [mean_arrival $own_pins arrival_${kind}_rise]}]
    }
    return $offsets
}

proc trunk_sinks {} {
    global trunk_clock trunk_block
    set block_pins {}
    set own_pins {}
    foreach pin [all_registers -clock $trunk_clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $trunk_block} {
            lappend block_pins $pin
        } else {
            lappend own_pins $pin
        }
    }
    if {[llength $block_pins] != 4} {
        error "trunk: [llength $block_pins] clock pins of $trunk_block, four expected"
    }
    list $block_pins $own_pins
}

proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# The partitions' registers sit their insertion behind their pins. Delay buffers go
# ahead of whichever side is early at both corners, at the port, so that the four pins
# stay alike, until a further buffer would not lower the larger of the two offsets.
proc balance_trunk {} {
    global trunk_clock trunk_delay_buffer trunk_balance_limit
    set block [ord::get_db_block]
    lassign [trunk_sinks] block_pins own_pins
    set root [[$block findInst clktrunk_root] findITerm A]
    estimate_parasitics -placement
    set offsets [trunk_offsets $block_pins $own_pins]
    puts [format "trunk: before balance, partitions later than own registers by %.3f ns slow, %.3f ns fast" {*}$offsets]
    set step {}
    set added 0
    while {$added < 40} {
        lassign $offsets slow fast
        if {$slow > 0 && $fast > 0} {
            set side own
        } elseif {$slow < 0 && $fast < 0} {
            set side trunk
        } else {
            break
        }
        if {[llength $step]} {
            set sign [expr {$side eq "own" ? -1 : 1}]
            set next [lmap offset $offsets delay $step {expr {$offset + $sign * $delay}}]
            if {[worst_offset $next] >= [worst_offset $offsets]} break
        }

        set port_net [[$block findBTerm $trunk_clock] getNet]
        if {$side eq "own"} {
            set loads [lmap iterm [$port_net getITerms] {expr {$iterm ne $root && [$iterm isInputSignal] ? [get_pins [pin_name $iterm]] : [continue]}}]
            insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $loads -buffer_name clkdelay_own -net_name clkdelay_own_net
        } else {
            insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins [pin_name $root]] -buffer_name clkdelay_trunk -net_name clkdelay_trunk_net
        }
        incr added
        estimate_parasitics -placement
        set moved [trunk_offsets $block_pins $own_pins]
        set step [lmap before $offsets after $moved {expr {abs($after - $before)}}]
        set offsets $moved
    }
    foreach inst [$block getInsts] {
        if {[string match clkdelay_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts [format "trunk: %d delay buffers, partitions later than own registers by %.3f ns slow, %.3f ns fast" $added {*}$offsets]
    foreach pin $block_pins {
        puts [format "trunk: %s at %.3f ns slow, %.3f ns fast" [get_full_name $pin] [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
    if {[worst_offset $offsets] > $trunk_balance_limit} {
        error [format "trunk: the balance leaves %.3f ns, over the limit of %.3f ns" [worst_offset $offsets] $trunk_balance_limit]
    }
}

# the delay buffers in series from the clock port, on the own side or ahead of the trunk's root
proc delay_chain {side} {
    global trunk_clock
    set block [ord::get_db_block]
    set chain {}
    set net [[$block findBTerm $trunk_clock] getNet]
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clkdelay_${side}* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $chain
        }
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
}

# mean delay of one buffer of a chain at the slow (late) and fast (early) corner
proc delay_step {chain} {
    set slow 0.0
    set fast 0.0
    foreach inst $chain {
        set input [get_pins [pin_name [$inst findITerm A]]]
        set output [get_pins [pin_name [$inst findITerm X]]]
        set slow [expr {$slow + [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
        set fast [expr {$fast + [get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    }
    list [expr {$slow / [llength $chain]}] [expr {$fast / [llength $chain]}]
}

# the first buffer of a chain leaves it, and its loads go back to the port's net
proc remove_delay_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set held [lmap iterm $loads {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
    foreach cell [concat $inst $held] {
        $cell setDoNotTouch 0
    }
    foreach net [list $input $output] {
        $net setDoNotTouch 0
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $loads {
        $iterm connect $input
    }
    foreach cell $held {
        $cell setDoNotTouch 1
    }
    return $input
}

# Placement estimates read the trunk's long wires slower and the top's own tree faster than
# extraction does: on the routed top the own registers sat 0.34 ns after the partitions' at
# the slow corner. On the extracted database, delay buffers leave the earlier side's chain or
# join the later side's, as many as lower the larger offset, and the stage fails if the
# offset is still over the limit.
proc routed_trunk_shift {} {
    lassign [trunk_sinks] block_pins own_pins
    set offsets [trunk_offsets $block_pins $own_pins]
    puts [format "trunk: routed, partitions later than own registers by %.3f ns slow, %.3f ns fast" {*}$offsets]

    set own [delay_chain own]
    set trunk [delay_chain trunk]
    if {[llength $own] + [llength $trunk] == 0} {
        error "trunk: no delay buffer to measure a step by"
    }
    lassign [delay_step [concat $own $trunk]] step_slow step_fast
    puts [format "trunk: one delay buffer takes %.3f ns slow, %.3f ns fast" $step_slow $step_fast]

    # a positive shift makes the partitions later against the own registers; the smallest
    # shift within 5 ps of the best is taken, and none unless it gains 20 ps
    set estimates {}
    for {set shift -10} {$shift <= 10} {incr shift} {
        lappend estimates [list [expr {abs($shift)}] $shift [worst_offset [list [expr {[lindex $offsets 0] + $shift * $step_slow}] \
            [expr {[lindex $offsets 1] + $shift * $step_fast}]]]]
    }
    set lowest [tcl::mathfunc::min {*}[lmap estimate $estimates {lindex $estimate 2}]]
    set best 0
    set best_worst [worst_offset $offsets]
    foreach estimate [lsort -integer -index 0 $estimates] {
        lassign $estimate size shift worst
        if {$worst <= $lowest + 0.005} {
            if {$worst < $best_worst - 0.02} {
                set best $shift
                set best_worst $worst
            }
            break
        }
    }
    puts [format "trunk: a shift of %d delay buffers leaves an estimated %.3f ns" $best $best_worst]
    return $best
}

# a positive shift takes buffers off the own side first, a negative one off the trunk side
proc shift_trunk {shift} {
    global trunk_clock trunk_delay_buffer
    set block [ord::get_db_block]
    set own [delay_chain own]
    set trunk [delay_chain trunk]
    set touched {}
    set port_net [[$block findBTerm $trunk_clock] getNet]
    set root [[$block findInst clktrunk_root] findITerm A]
    for {set i 0} {$i < abs($shift)} {incr i} {
        if {$shift > 0 && [llength $own]} {
            set own [lassign $own first]
            puts "trunk: [$first getName] leaves the own side"
            lappend touched [remove_delay_buffer $first]
        } elseif {$shift < 0 && [llength $trunk]} {
            set trunk [lassign $trunk first]
            puts "trunk: [$first getName] leaves the trunk side"
            lappend touched [remove_delay_buffer $first]
        } elseif {$shift > 0} {
            insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins [pin_name $root]] -buffer_name clkdelay_trunk -net_name clkdelay_trunk_net
            lappend touched $port_net
        } else {
            set loads [lmap iterm [$port_net getITerms] {expr {$iterm ne $root && [$iterm isInputSignal] ? [get_pins [pin_name $iterm]] : [continue]}}]
            insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $loads -buffer_name clkdelay_own -net_name clkdelay_own_net
            lappend touched $port_net
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clkdelay_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    lsort -unique $touched
}
