source [file join [file dirname [info script]] common.tcl]

# Metal-only ECO on a routed level: every clock gate's test enable moves from the
# test_mode distribution to the scan_en distribution. No cell is added, removed,
# moved or resized; only the nets whose loads change are routed again.
set ::clock_tree_built 1
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco.cfg.tcl]

# the tree below a port: repeaters are cells with one input and one output
proc repeater_output {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [llength $inputs] != 1 || [llength $outputs] != 1} {
        return NULL
    }
    return [lindex $outputs 0]
}

proc inverting {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        error "eco: no Liberty cell for [[$inst getMaster] getName]"
    }
    return [get_property $cell is_inverter]
}

proc loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc test_pin {iterm} {
    global platform
    expr {[[[$iterm getInst] getMaster] getName] eq $platform(clock_gate)
        && [[$iterm getMTerm] getName] eq $platform(clock_gate_test_pin)}
}

# a net whose every load, through repeaters, is a clock gate's test pin
proc serves_test_pins {net} {
    global pure
    set name [$net getName]
    if {[info exists pure($name)]} {
        return $pure($name)
    }
    set result 1
    foreach iterm [loads $net] {
        set output [repeater_output [$iterm getInst]]
        if {[test_pin $iterm]} continue
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [serves_test_pins [$output getNet]]} continue
        set result 0
    }
    set pure($name) $result
    return $result
}

# every net of a tree with its polarity from the port
proc tree_nets {net polarity} {
    set nets [list [list $net $polarity]]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend nets {*}[tree_nets [$output getNet] [expr {$polarity ^ [inverting $inst]}]]
    }
    return $nets
}

# branches and single pins to move, with the polarity that they need
proc moves {net polarity} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {[test_pin $iterm]} {
            lappend found [list $iterm $polarity pin]
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set branch [$output getNet]
            if {[serves_test_pins $branch]} {
                lappend found [list $iterm $polarity branch]
            } else {
                lappend found {*}[moves $branch [expr {$polarity ^ [inverting $inst]}]]
            }
        }
    }
    return $found
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [pin_point $iterm]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

set test_net [[$block findBTerm $scan_test_port] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$test_net eq "NULL" || $enable_net eq "NULL"} {
    error "eco: no net on $scan_test_port or $scan_enable_port"
}

# clock gates and where their test pins hang now
set gates 0
set on_test_tree 0
set test_tree [lmap pair [tree_nets $test_net 0] {[lindex $pair 0] getName}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $platform(clock_gate)} continue
    incr gates
    set net [[$inst findITerm $platform(clock_gate_test_pin)] getNet]
    if {$net ne "NULL" && [$net getName] in $test_tree} {
        incr on_test_tree
    }
}
puts "eco: $gates clock gates, $on_test_tree with the test pin on the $scan_test_port tree of [llength $test_tree] nets"
if {$on_test_tree != $gates} {
    error "eco: [expr {$gates - $on_test_tree}] clock gates have their test pin elsewhere"
}

# nets of the scan_en tree that can take one more load, by polarity
set room {}
foreach pair [tree_nets $enable_net 0] {
    lassign $pair net polarity
    dict set room [$net getName] [list $net $polarity [expr {$eco_max_fanout - [llength [loads $net]]}]]
}

set plan [moves $test_net 0]
set branches [llength [lsearch -all -index 2 $plan branch]]
set pins [llength [lsearch -all -index 2 $plan pin]]
puts "eco: [llength $plan] connections to move, $branches branches and $pins single test pins"

# each goes to the nearest scan_en net of the same polarity with a free load
foreach {layer share} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set touched [dict create [$test_net getName] $test_net]
foreach move $plan {
    lassign $move iterm polarity kind
    lassign [pin_point $iterm] x y
    set best ""
    set best_distance 0
    dict for {name entry} $room {
        lassign $entry net net_polarity free
        if {$net_polarity != $polarity || $free < 1} continue
        foreach point [net_points $net] {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no $scan_enable_port net of polarity $polarity has room for [[$iterm getInst] getName]"
    }
    lassign [dict get $room $best] net net_polarity free
    dict set room $best [list $net $net_polarity [expr {$free - 1}]]
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    dict set touched $best $net
    $iterm disconnect
    $iterm connect $net
    puts [format "eco: %-6s %-40s %s -> %s (%.1f um)" $kind [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [$old getName] $best [expr {double($best_distance) / $dbu}]]
}

# the touched nets lose their wires and are routed again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
check_antennas -report_file $out/eco_antennas.rpt
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"

# nothing may be left on the old tree but loads that need test_mode
set left 0
foreach pair [tree_nets $test_net 0] {
    foreach iterm [loads [lindex $pair 0]] {
        if {[test_pin $iterm]} {
            incr left
        }
    }
}
if {$left} {
    error "eco: $left clock gate test pins are still on the $scan_test_port tree"
}

run_hook eco
save_stage eco
