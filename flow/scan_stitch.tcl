source [file join [file dirname [info script]] common.tcl]

open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [concat [dict values $platform(scan_cells)] $platform(scan_set_cells)]

# the clock port behind a clock pin, through buffers and clock gates
proc clock_source {net} {
    global clock_of
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set upstream [$driver findITerm CLK]
            if {$upstream eq "NULL"} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set upstream $input
                        break
                    }
                }
            }
            if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
                set source [clock_source [$upstream getNet]]
            }
        }
    }
    set clock_of($net) $source
    return $source
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops of each clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
    if {![dict exists $scan_chains $clock]} {
        error "scan stitch: [$inst getName] is clocked by '$clock', which has no chain"
    }
    lassign [centre $inst] x y
    dict lappend flops $clock [list $inst $x $y]
}

# chains by location: equal strips from west to east, each walked down its west
# half and back up its east half, so that both ends lie near the north edge
set band [expr {round(4 * $platform(row_height) * $dbu)}]
proc walk {items down} {
    global band
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$down ? -$row : $row}] $along $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chain_flops [dict create]
dict for {clock items} $flops {
    set chains [dict get $scan_chains $clock]
    set count [llength $chains]
    set items [lsort -integer -index 1 $items]
    set total [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        set strip [lrange $items [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set xs [lsort -integer [lmap item $strip { lindex $item 1 }]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        foreach item $strip {
            if {[lindex $item 1] < $middle} {
                lappend west $item
            } else {
                lappend east $item
            }
        }
        set order [concat [walk $west 1] [walk $east 0]]
        set order [lmap item $order { lindex $item 0 }]

        # a chain never ends on the first stage of a synchronizer
        set last [lindex $order end]
        foreach pattern $scan_not_last {
            if {[string match $pattern [$last getName]] && [llength $order] > 1} {
                set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
            }
        }
        dict set chain_flops [lindex $chains $index] $order
    }
}

proc output_net {inst} {
    global block platform
    set pin [$inst findITerm $platform(scan_out_pin)]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $pin connect $net
    }
    return $net
}

# stitch scan_in, the flops and scan_out of each chain
dict for {chain order} $chain_flops {
    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no ports for chain $chain"
    }
    set previous [$scan_in getNet]
    foreach inst $order {
        set data [$inst findITerm $platform(scan_data_pin)]
        $data disconnect
        $data connect $previous
        set previous [output_net $inst]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

run_hook scan_stitch
save_stage 5_scan_stitch
