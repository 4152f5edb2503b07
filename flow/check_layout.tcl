source [file join [file dirname [info script]] common.tcl]

open_stage
set block [ord::get_db_block]
set failures {}

# every endpoint constrained, every register clocked
check_setup -verbose -unconstrained_endpoints -no_clock > $out/check_setup.rpt
set file [open $out/check_setup.rpt]
set findings [split [string trim [read $file]] \n]
close $file

set left [lsearch -all -inline -not -regexp $findings {^\s*$}]
if {[llength $left]} {
    set pins [lsearch -all -inline -not -regexp $left {^\s*Warning:}]
    lappend failures "constraints: [llength $pins] unconstrained endpoints or unclocked registers, see check_setup.rpt"
}

# macros inside the core, on the grid, unrotated and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        lappend failures "macro $name: orientation [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name: off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name: overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on a supply net, and both grids whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid, $message"
    }
}

if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "layout check: [llength $failures] failures"
}
puts "layout check: pass"
