source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set block [ord::get_db_block]

# A hardened block's abstract states no antenna values, so the router can't
# protect the gates behind its pins: each block input, and each gate that a
# block drives, gets a diode beside its pin before the nets are routed
proc add_diode {net iterm} {
    global block antenna_cell diodes
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] "block_antenna_[incr diodes]"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_antenna_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        # a net from a port straight into the block has only a short stub of wire here
        if {[llength [$net getBTerms]] && [llength [$net getITerms]] == 1} continue
        if {[$iterm isInputSignal]} {
            add_diode $net $iterm
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                add_diode $net $load
            }
        }
    }
}
if {$diodes} {
    global_connect
    detailed_placement
    check_placement
    puts "block antennas: $diodes diodes"
}

# routing room by layer: the pin layers Metal2 and Metal3 are kept freer
# than the upper layers, which shortens detailed routing
foreach {layer share} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $out/9_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

run_hook global_route
save_stage 9_global_route
report_stage 9_global_route
