set root [file normalize [file join [file dirname [info script]] ..]]
set corners {slow fast}
set modes {func shift}

proc fail {text} {
    puts "FAIL flat timing: $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set build [file join $root build]
set part_build [file normalize [setting PART_BUILD [file join $build meb_part]]]
set top_build [file normalize [setting TOP_BUILD [file join $build meb_top]]]
set platform_file [setting FLAT_PLATFORM [file join $build platform ihp platform.tcl]]
set part_netlist [setting FLAT_PART_NETLIST [file join $part_build final meb_part.v]]
set top_netlist [setting FLAT_TOP_NETLIST [file join $top_build final meb_top.v]]
set sdc_file [setting FLAT_SDC [file join $root flow constraints meb_top.sdc]]
set parasitics [expr {[setting FLAT_NO_PARASITICS 0] ? 0 : 1}]
source [file join $root scripts flat_design.tcl]

# Each corner and mode gets a session of its own, since one session with several corners mixes their clock latencies.
if {![info exists ::env(FLAT_CORNER)]} {
    set failed 0
    foreach corner $corners {
        foreach mode $modes {
            set ::env(FLAT_CORNER) $corner
            set ::env(FLAT_MODE) $mode
            catch {exec [info nameofexecutable] -exit -no_init -threads 4 [info script] 2>@1} text
            set verdicts 0
            foreach line [split $text \n] {
                if {[regexp {^(PASS|FAIL|note|path|annotation)\M} $line word]} {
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
                puts "FAIL flat timing $corner $mode: the session stopped"
                puts [join [lrange [split $text \n] end-10 end] \n]
                set failed 1
            }
        }
    }
    exit $failed
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "$corner $mode"

# views, netlists and parasitics of both levels
if {![file exists $sdc_file]} {
    fail "$label: $sdc_file is missing"
}
read_flat_design $corner $label -platform $platform_file -part_netlist $part_netlist -top_netlist $top_netlist \
    -part_build $part_build -top_build $top_build -parasitics $parasitics

# constraints of the top, on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# slack
set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]
foreach {kind delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 3 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack < 0} {
            puts [format "path %s %s: %.3f ns to %s" $label $kind $slack [get_full_name [get_property $path endpoint]]]
        }
    }
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "%s flat timing %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    $verdict $label $setup $setup_total $hold $hold_total]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
