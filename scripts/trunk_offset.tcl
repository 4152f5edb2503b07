set root [file normalize [file join [file dirname [info script]] ..]]
set corners {slow fast}
set partitions {u_part0 u_part1 u_part2 u_part3}
set clock clk_core

proc fail {text} {
    puts "FAIL trunk offset: $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# the Specification's bound (section Top clock trunk)
set bound [setting TRUNK_OFFSET_BOUND 0.15]

set build [file join $root build]
set part_build [file normalize [setting PART_BUILD [file join $build meb_part]]]
set top_build [file normalize [setting TOP_BUILD [file join $build meb_top]]]
set platform_file [setting FLAT_PLATFORM [file join $build platform ihp platform.tcl]]
set part_netlist [file join $part_build final meb_part.v]
set top_netlist [file join $top_build final meb_top.v]
set sdc_file [setting FLAT_SDC [file join $root flow constraints meb_top.sdc]]
source [file join $root scripts flat_design.tcl]

# one session a corner, since several corners in one session mix their clock latencies
if {![info exists ::env(TRUNK_CORNER)]} {
    set failed 0
    foreach corner $corners {
        set ::env(TRUNK_CORNER) $corner
        catch {exec [info nameofexecutable] -exit -no_init -threads 4 [info script] 2>@1} text
        set verdicts 0
        foreach line [split $text \n] {
            if {[regexp {^(PASS|FAIL|note|annotation)\M} $line word]} {
                puts $line
                if {$word eq "FAIL"} {
                    set failed 1
                }
                if {$word in {PASS FAIL}} {
                    incr verdicts
                }
            }
        }
        if {$verdicts == 0} {
            puts "FAIL trunk offset $corner: the session stopped"
            puts [join [lrange [split $text \n] end-10 end] \n]
            set failed 1
        }
    }
    exit $failed
}
set corner $::env(TRUNK_CORNER)

# both levels flat, with the parasitics joined across the partition pins
if {![file exists $sdc_file]} {
    fail "$corner: $sdc_file is missing"
}
read_flat_design $corner $corner -platform $platform_file -part_netlist $part_netlist -top_netlist $top_netlist \
    -part_build $part_build -top_build $top_build
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the slow corner's latest arrivals, and the fast corner's earliest
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set partition_pins {}
set own_pins {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(u_part[0-3])/} [get_full_name $pin] -> partition] && $partition in $partitions} {
        lappend partition_pins $pin
    } else {
        lappend own_pins $pin
    }
}
if {[llength $partition_pins] == 0 || [llength $own_pins] == 0} {
    fail "$corner: [llength $partition_pins] partition and [llength $own_pins] own register clock pins on $clock"
}

proc mean_arrival {pins property} {
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin $property]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            fail "no $property at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
    }
    expr {$sum / [llength $pins]}
}

set partition_mean [mean_arrival $partition_pins arrival_${kind}_rise]
set own_mean [mean_arrival $own_pins arrival_${kind}_rise]
set offset [expr {$partition_mean - $own_mean}]
foreach partition $partitions {
    set pins [lmap pin $partition_pins {expr {[string match $partition/* [get_full_name $pin]] ? $pin : [continue]}}]
    puts [format "note %s: %s registers at %.3f ns (%d), %s" $corner $partition [mean_arrival $pins arrival_${kind}_rise] \
        [llength $pins] $kind]
}

# Sign-off's mean, from which the top's port budgets count, lies midway between each register's
# earliest and latest arrival and leaves out macros and clock gates, so it is printed beside the
# latest or earliest mean above, which reads about 5% later or earlier.
# The kit's SRAM views do not mark the macros as such, so the database's master class decides.
set budget_pins {}
foreach pin $own_pins {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
    lappend budget_pins $pin
}
set budget_mean [expr {([mean_arrival $budget_pins arrival_min_rise] + [mean_arrival $budget_pins arrival_max_rise]) / 2}]
puts [format "note %s: own registers at %.3f ns (%d), midway between earliest and latest, as the port budgets count" \
    $corner $budget_mean [llength $budget_pins]]

# margins of the paths between the partitions' registers and the top's own
proc worst {from to delay} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}
set partition_cells [get_cells -of_objects $partition_pins]
set own_cells [get_cells -of_objects $own_pins]
puts [format "note %s: partitions to top, setup %s ns, hold %s ns" $corner \
    [worst $partition_cells $own_cells max] [worst $partition_cells $own_cells min]]
puts [format "note %s: top to partitions, setup %s ns, hold %s ns" $corner \
    [worst $own_cells $partition_cells max] [worst $own_cells $partition_cells min]]

set verdict [expr {abs($offset) <= $bound ? "PASS" : "FAIL"}]
puts [format "%s trunk offset %s: partitions' registers %.3f ns (%d), own registers %.3f ns (%d), offset %+.3f ns, bound %.3f ns" \
    $verdict $corner $partition_mean [llength $partition_pins] $own_mean [llength $own_pins] $offset $bound]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
