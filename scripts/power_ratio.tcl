package require json

proc fail {text} {
    puts "FAIL idle power: $text"
    exit 1
}

foreach name {POWER_LEFS POWER_LIBS POWER_SDC POWER_SCOPE POWER_IDLE_VCD POWER_WORKLOAD_VCD POWER_LIMIT_PCT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set inputs [concat $::env(POWER_LEFS) $::env(POWER_LIBS)]
lappend inputs $::env(POWER_SDC) $::env(POWER_IDLE_VCD) $::env(POWER_WORKLOAD_VCD)
foreach file $inputs {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# views at the typical corner
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# the layout, or the netlist where there is none yet
if {[info exists ::env(POWER_DEF)]} {
    read_def $::env(POWER_DEF)
    puts "design: layout $::env(POWER_DEF)"
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)
    puts "design: netlist $::env(POWER_NETLIST), no layout"
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
    puts "parasitics: $::env(POWER_SPEF)"
} else {
    puts "parasitics: none, so wires add only their pins' load"
}

# cells that are not standard cells: macros, and blocks at the top
set others {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
        lappend others [$master getName]
    }
}
set others [lsort -unique $others]
puts "left out: [expr {[llength $others] ? [join $others {, }] : {nothing}}]"

proc standard_cell_mw {others} {
    with_output_to_variable text {report_power -format json}
    set design [json::json2dict $text]
    if {![dict exists $design Total total]} {
        fail "report_power gave no total"
    }
    set total [dict get $design Total total]
    set excluded 0.0
    foreach master $others {
        set cells [get_cells -filter "ref_name == $master"]
        with_output_to_variable text [list report_power -instances $cells -format json]
        foreach row [json::json2dict $text] {
            set excluded [expr {$excluded + [dict get $row total]}]
        }
    }
    return [expr {1e3 * ($total - $excluded)}]
}

proc activity {run vcd scope} {
    with_output_to_variable text [list read_vcd -scope $scope $vcd]
    if {![regexp {Annotated (\d+) pin activities} $text -> pins] || $pins == 0} {
        fail "the $run trace $vcd annotates no pin under $scope"
    }
    set total [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
    set share [expr {100.0 * $pins / $total}]
    puts [format "%s: %d of %d pins annotated (%.1f%%) from %s" $run $pins $total $share $vcd]
    if {$share < $::annotated_pct} {
        fail "the $run trace gives the activity of [format %.1f $share]% of the pins, under $::annotated_pct%"
    }
}

# idle window, then the sustained workload
set annotated_pct 95.0
activity idle $::env(POWER_IDLE_VCD) $::env(POWER_SCOPE)
set idle [standard_cell_mw $others]
activity workload $::env(POWER_WORKLOAD_VCD) $::env(POWER_SCOPE)
set workload [standard_cell_mw $others]

if {$workload <= 0.0} {
    fail "the workload's standard-cell power is [format %.4g $workload] mW"
}
set ratio [expr {100.0 * $idle / $workload}]
# a level whose share is judged only in the whole design's figure is reported
if {$::env(POWER_LIMIT_PCT) eq "none"} {
    puts [format "REPORT idle power %.3f mW is %.1f%% of the workload's %.3f mW (no limit of its own)" \
        $idle $ratio $workload]
    exit 0
}
set verdict [expr {$ratio <= $::env(POWER_LIMIT_PCT) ? "PASS" : "FAIL"}]
puts [format "%s idle power %.3f mW is %.1f%% of the workload's %.3f mW (at most %g%%)" \
    $verdict $idle $ratio $workload $::env(POWER_LIMIT_PCT)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
