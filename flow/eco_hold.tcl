source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set block [ord::get_db_block]

# the routed database extracted as at the final stage, each corner at its own scale
proc extract_corners {} {
    global platform out wire_scales
    extract_parasitics -ext_model_file $platform(rcx_rules)
    write_spef $out/13_eco.spef
    set file [open $out/13_eco.spef]
    set nominal [read $file]
    close $file
    regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $nominal -> unit_value unit
    foreach {corner scale} $wire_scales {
        set file [open $out/13_eco_$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT[^\n]*} $nominal "*C_UNIT [expr {$unit_value * $scale}] $unit"]
        close $file
        read_spef -corner $corner $out/13_eco_$corner.spef
    }
}

proc eco_start {} {
    global block eco_before
    set eco_before {}
    foreach inst [$block getInsts] {
        dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
}

# Only the new cells move: the placed ones are locked while they are legalized. Wires of
# every net at a new, resized or moved cell, and of the nets named, are routed again.
proc eco_finish {nets} {
    global block eco_before out route_end_iterations fill_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $eco_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {![dict exists $eco_before $name]} {
            incr added
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/13_eco_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
    check_antennas -report_file $out/13_eco_antennas.rpt
    filler_placement $fill_cells
    global_connect
    check_placement
    puts "eco: $added new cells, [dict size $touched] nets routed again"
}

# Placement and the tree are repaired on estimated wires, so the trunk's balance is read
# again on the extracted database, and detailed routing can take the last few picoseconds
# of hold into the SRAMs: any endpoint under the margin gets hold cells in an ECO round.
extract_corners
if {[info exists clock_trunk]} {
    source [file join [file dirname [info script]] $clock_trunk]
    for {set round 1} {$round <= 2} {incr round} {
        set shift [routed_trunk_shift]
        if {$shift == 0} break
        eco_start
        eco_finish [shift_trunk $shift]
        extract_corners
    }
    lassign [trunk_sinks] block_pins own_pins
    set offsets [trunk_offsets $block_pins $own_pins]
    puts [format "trunk: routed after balance, partitions later than own registers by %.3f ns slow, %.3f ns fast" {*}$offsets]
    if {[worst_offset $offsets] > $trunk_balance_limit} {
        error [format "trunk: the routed balance leaves %.3f ns, over the limit of %.3f ns" [worst_offset $offsets] $trunk_balance_limit]
    }
}

# Routing lengthens some nets beyond the estimates that repair read, so the design
# rules of the constraints are repaired again on the extracted wires, in the same round.
proc rule_misses {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
set hold [worst_slack -min -corner fast]
set setup [worst_slack -max -corner slow]
lassign [rule_misses] slew_misses capacitance_misses
puts [format "eco: routed hold %.3f ns at the fast corner, setup %.3f ns at the slow corner, margin %.3f ns" $hold $setup $eco_hold_margin]
puts "eco: routed design rules, $slew_misses slew and $capacitance_misses capacitance misses"
if {$hold < $eco_hold_margin || $slew_misses || $capacitance_misses} {
    eco_start
    if {$slew_misses || $capacitance_misses} {
        repair_design
    }
    if {[info exists eco_hold_inputs] && !$eco_hold_inputs} {
        set_false_path -hold -from [all_inputs]
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    eco_finish {}
    extract_corners
    lassign [rule_misses] slew_misses capacitance_misses
    puts [format "eco: after the round, hold %.3f ns, setup %.3f ns, $slew_misses slew and $capacitance_misses capacitance misses" \
        [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
} else {
    puts "eco: no change"
}

run_hook eco
save_stage 13_eco
