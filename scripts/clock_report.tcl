set root [file normalize [file join [file dirname [info script]] ..]]
set corners {slow typical fast}
set modes {func shift}

proc fail {text} {
    puts "FAIL clocks: $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

if {![info exists ::env(CLOCK_LEVEL)] || $::env(CLOCK_LEVEL) ni {meb_part meb_top}} {
    fail "set CLOCK_LEVEL to meb_part or meb_top"
}
set level $::env(CLOCK_LEVEL)
set build [file join $root build]
set part_build [file normalize [setting PART_BUILD [file join $build meb_part]]]
set top_build [file normalize [setting TOP_BUILD [file join $build meb_top]]]
set platform_file [setting CLOCK_PLATFORM [file join $build platform ihp platform.tcl]]
set def_file [setting CLOCK_DEF [file join $part_build final meb_part.def]]
set spef_file [setting CLOCK_SPEF [file join $part_build final meb_part.spef]]
set sdc_file [setting CLOCK_SDC [file join $root flow constraints $level.sdc]]
if {$level eq "meb_top" && ([info exists ::env(CLOCK_DEF)] || [info exists ::env(CLOCK_SPEF)])} {
    fail "CLOCK_DEF and CLOCK_SPEF name the partition's layout, and the top is read from its netlists"
}
source [file join $root scripts flat_design.tcl]

# Each corner and mode gets a session of its own, since one session with several corners mixes their clock latencies.
if {![info exists ::env(CLOCK_CORNER)]} {
    set failed 0
    foreach corner $corners {
        foreach mode $modes {
            set ::env(CLOCK_CORNER) $corner
            set ::env(CLOCK_MODE) $mode
            catch {exec [info nameofexecutable] -exit -no_init -threads 4 [info script] 2>@1} text
            set verdicts 0
            foreach line [split $text \n] {
                if {[regexp {^(PASS|FAIL|clock|slew|note|annotation)\M} $line word]} {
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
                puts "FAIL clocks $corner $mode: the session stopped"
                puts [join [lrange [split $text \n] end-10 end] \n]
                set failed 1
            }
        }
    }
    exit $failed
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set label "$level $corner $mode"

# The top is read flat, both netlists with the parasitics joined across the partition pins, so that
# the trunk and the partitions' trees are timed together. The partition is read from its layout.
if {![file exists $sdc_file]} {
    fail "$label: $sdc_file is missing"
}
if {$level eq "meb_top"} {
    read_flat_design $corner $label -platform $platform_file -part_netlist [file join $part_build final meb_part.v] \
        -top_netlist [file join $top_build final meb_top.v] -part_build $part_build -top_build $top_build
} else {
    foreach file [list $platform_file $def_file] {
        if {![file exists $file]} {
            fail "$label: $file is missing"
        }
    }
    source $platform_file
    foreach lef [concat [list $platform(tech_lef) $platform(cell_lef)] $platform(macro_lefs)] {
        read_lef $lef
    }
    foreach lib $platform(libs_$corner) {
        read_liberty $lib
    }
    read_def $def_file

    # parasitics, one file or one a corner
    set corner_spef [file rootname $spef_file]_$corner.spef
    if {[file exists $corner_spef]} {
        read_spef $corner_spef
    } elseif {[file exists $spef_file]} {
        read_spef $spef_file
    } else {
        puts "note $label: no parasitics at $spef_file, so slews and delays are those of placed pins without wires"
    }
}

# constraints, noting every limit on clock-path slew
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set ::clock_slew_limits {}
rename set_max_transition ::clock_report_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value ""
        set objects {}
        foreach word $args {
            if {[string index $word 0] eq "-"} {
                continue
            }
            if {$value eq "" && [string is double -strict $word]} {
                set value $word
            } else {
                set objects [concat $objects $word]
            }
        }
        set clocks {}
        foreach object $objects {
            if {![catch {get_name $object} name] && [llength [get_clocks -quiet $name]]} {
                lappend clocks $name
            }
        }
        if {$clocks eq {}} {
            set clocks {*}
        }
        foreach clock $clocks {
            lappend ::clock_slew_limits $clock $value
        }
    }
    uplevel 1 [list ::clock_report_set_max_transition {*}$args]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc slew_limit {clocks} {
    set limit ""
    foreach {clock value} $::clock_slew_limits {
        if {$clock eq "*" || $clock in $clocks} {
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    return $limit
}

# insertion delay and skew at the sinks
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {$arrivals eq {}} {
        puts "clock $label $name: no sink is timed"
        continue
    }
    set arrivals [lsort -real $arrivals]
    set early [lindex $arrivals 0]
    set late [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %s %s: %d sinks, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
        $label $name [llength $arrivals] $early $late $mean [expr {$late - $early}]]
}

# slew at every pin of the clock network
set pins [get_pins -quiet -hierarchical -filter "is_clock == 1" *]
foreach clock [all_clocks] {
    set pins [concat $pins [get_property $clock sources]]
}
if {$pins eq {}} {
    fail "$label: no pin is on a clock network"
}
set worst 0.0
set worst_pin ""
set over {}
foreach pin $pins {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value > $slew} {
            set slew $value
        }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    set limit [slew_limit $clocks]
    if {$limit ne "" && $slew > $limit} {
        lappend over [list $slew [get_full_name $pin] $limit]
    }
}
puts [format "slew %s: %d clock-network pins, worst %.3f ns at %s" $label [llength $pins] $worst $worst_pin]
if {$::clock_slew_limits eq {}} {
    puts "PASS clocks $label: reported; the SDC sets no set_max_transition -clock_path, so no slew is judged"
    exit 0
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew name limit
    puts [format "slew %s: %.3f ns at %s (limit %g)" $label $slew $name $limit]
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%s clocks %s: %d of %d clock-network pins over the -clock_path slew limit" \
    $verdict $label [llength $over] [llength $pins]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
