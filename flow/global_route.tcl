source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
set block [ord::get_db_block]

# The layout tool's antenna check passes nets into a hardened block that sign-off's fails on
# the cumulative ratio (four cfg_wdata nets at 204 to 244 against 200), so a block input gets
# a diode beside its pin before the nets are routed where its net spans more than the length
# in the settings. The gates that a block drives are covered by the driver's diffusion that
# its abstract states.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_antenna_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[net_span $net] <= $block_antenna_span} continue
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] "block_antenna_[incr diodes]"]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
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
