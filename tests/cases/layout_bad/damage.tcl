read_db $::env(FLOW_IN)

# one macro turned, one moved onto its neighbour, one supply pin cut
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set turned [lindex $macros 0]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 2] getLocation]
$moved setPlacementStatus FIRM
foreach iterm [[lindex $macros 3] getITerms] {
    if {[[$iterm getMTerm] getName] eq "VDDARRAY!"} {
        $iterm disconnect
    }
}
write_db $::env(FLOW_OUT)/damaged.odb
