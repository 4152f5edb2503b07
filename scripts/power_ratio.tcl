package require json

proc fail {text} {
    puts "FAIL idle power: $text"
    exit 1
}

foreach name {POWER_LEFS POWER_LIBS POWER_SDC POWER_SCOPES POWER_IDLE_VCD POWER_WORKLOAD_VCD POWER_LIMIT_PCT} {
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
    puts [format "%s %s: %d of %d pins annotated (%.1f%%) from %s" $run $scope $pins $total $share $vcd]
    if {$share < $::annotated_pct} {
        fail "the $run trace gives the activity of [format %.1f $share]% of the pins, under $::annotated_pct%"
    }
}

# clock tree cells and the registers that they clock, by branch
proc instances_mw {cells} {
    set corner [sta::cmd_scene]
    set sum 0.0
    foreach cell $cells {
        set sum [expr {$sum + [lindex [sta::instance_power $cell $corner] 3]}]
    }
    return [expr {1e3 * $sum}]
}

# each clock port's tree is walked through buffers, inverters, delay cells and clock gates;
# a tree cell is on the trunk when a block's clock pin lies below it, and a gate's branch is
# named after the gate
proc clock_branches {} {
    set ::branch_cells [dict create]
    set parent [dict create]
    set trunk [dict create]
    set tree [dict create]
    foreach port [get_ports -quiet clk_*] {
        set clock [get_name $port]
        set queue [list [list [get_nets $clock] "$clock free" {}]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net branch driver
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[string match *lgcp* $master]} {
                    # gates of one array or of the synthesized enables share a branch
                    set gate "$clock gate [regsub -all {\[\d+\]|\$_\d+} [get_name $cell] {*}]"
                    dict lappend ::branch_cells "$gate (gate)" $cell
                    dict set parent [get_name $cell] $driver
                    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend queue [list [get_nets -of_objects $out] $gate $cell]
                    }
                } elseif {[regexp {_(buf|inv|dly)} $master]} {
                    dict set tree [get_name $cell] [list $branch $cell]
                    dict set parent [get_name $cell] $driver
                    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend queue [list [get_nets -of_objects $out] $branch $cell]
                    }
                } elseif {[lsearch -exact $::others $master] >= 0} {
                    dict lappend ::branch_blocks $branch [get_name $cell]
                    while {$driver ne {} && ![dict exists $trunk [get_name $driver]]} {
                        dict set trunk [get_name $driver] 1
                        set driver [dict get $parent [get_name $driver]]
                    }
                } elseif {![string match *antenna* $master]} {
                    dict lappend ::branch_cells "$branch (registers)" $cell
                }
            }
        }
    }
    dict for {name entry} $tree {
        lassign $entry branch cell
        set kind [expr {[dict exists $trunk $name] ? "trunk to blocks" : "tree"}]
        dict lappend ::branch_cells "$branch ($kind)" $cell
    }
}

proc report_branches {run} {
    foreach key [lsort [dict keys $::branch_cells]] {
        set cells [lsort -unique [dict get $::branch_cells $key]]
        puts [format "BRANCH %-17s %-48s %5d cells %8.3f mW" $run $key [llength $cells] [instances_mw $cells]]
    }
}

# each instance's idle window, then its sustained workload, on the same layout
set annotated_pct 95.0
set breakdown [info exists ::env(POWER_BREAKDOWN)]
if {$breakdown} {
    set ::others $others
    set ::branch_blocks [dict create]
    clock_branches
    foreach {branch blocks} $::branch_blocks {
        puts "BLOCKS $branch: [join [lsort -unique $blocks] {, }]"
    }
}
set figures {}
foreach scope $::env(POWER_SCOPES) {
    set instance [lindex [split $scope /] end]
    activity idle $::env(POWER_IDLE_VCD) $scope
    set idle [standard_cell_mw $others]
    if {$breakdown} {
        report_branches "idle $instance"
    }
    activity workload $::env(POWER_WORKLOAD_VCD) $scope
    set workload [standard_cell_mw $others]
    if {$breakdown} {
        report_branches "workload $instance"
    }
    if {$workload <= 0.0} {
        fail "the workload's standard-cell power in $instance is [format %.4g $workload] mW"
    }
    lappend figures $instance $idle $workload
}
if {$figures eq {}} {
    fail "no instance given in POWER_SCOPES"
}

# a level whose share is judged only in the whole design's figure is reported
set failed 0
set idle_sum 0.0
set workload_sum 0.0
foreach {instance idle workload} $figures {
    set ratio [expr {100.0 * $idle / $workload}]
    set idle_sum [expr {$idle_sum + $idle}]
    set workload_sum [expr {$workload_sum + $workload}]
    if {$::env(POWER_LIMIT_PCT) eq "none"} {
        puts [format "REPORT idle power %.3f mW is %.1f%% of the workload's %.3f mW (no limit of its own) in %s" \
            $idle $ratio $workload $instance]
        continue
    }
    set verdict [expr {$ratio <= $::env(POWER_LIMIT_PCT) ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s idle power %.3f mW is %.1f%% of the workload's %.3f mW (at most %g%%) in %s" \
        $verdict $idle $ratio $workload $::env(POWER_LIMIT_PCT) $instance]
}
set count [expr {[llength $figures] / 3}]
if {$count > 1} {
    puts [format "total of %d instances: %.3f mW idle, %.3f mW in the workload (%.1f%%)" \
        $count $idle_sum $workload_sum [expr {100.0 * $idle_sum / $workload_sum}]]
}
exit $failed
