set root [file normalize [file join [file dirname [info script]] ..]]
set corners {slow typical fast}

proc fail {text} {
    puts "FAIL clock insertion: $text"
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
set platform_file [setting INSERTION_PLATFORM [file join $build platform ihp platform.tcl]]
set part_netlist [setting INSERTION_PART_NETLIST [file join $part_build final meb_part.v]]
set top_netlist [setting INSERTION_TOP_NETLIST [file join $top_build final meb_top.v]]
set sdc_file [setting INSERTION_SDC [file join $root flow constraints meb_top.sdc]]
source [file join $root scripts flat_design.tcl]

# one session a corner, as in the clock report
if {![info exists ::env(INSERTION_CORNER)]} {
    set failed 0
    foreach corner $corners {
        set ::env(INSERTION_CORNER) $corner
        catch {exec [info nameofexecutable] -exit -no_init -threads 4 [info script] 2>@1} text
        set lines 0
        foreach line [split $text \n] {
            if {[regexp {^(insertion|annotation|FAIL)\M} $line word]} {
                puts $line
                if {$word ne "annotation"} {
                    incr lines
                }
                if {$word eq "FAIL"} {
                    set failed 1
                }
            }
        }
        if {$lines == 0} {
            puts "FAIL clock insertion $corner: the session stopped"
            puts [join [lrange [split $text \n] end-10 end] \n]
            set failed 1
        }
    }
    exit $failed
}
set corner $::env(INSERTION_CORNER)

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

# A macro with ports on two clocks is a sink of both, so each pin is kept only where its own clock is this one.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create top {} macros {} partitions {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set own 0
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $name} {
                set own 1
            }
        }
        set arrival [get_property $pin arrival_max_rise]
        if {!$own || ![string is double -strict $arrival]} {
            continue
        }
        set pin_name [get_full_name $pin]
        if {[regexp {^u_part[0-9]+/} $pin_name]} {
            set group partitions
        } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set group macros
        } else {
            set group top
        }
        dict lappend groups $group $arrival
    }
    foreach group {top macros partitions} {
        set arrivals [lsort -real [dict get $groups $group]]
        if {$arrivals eq {}} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "insertion %s %s %s: %d sinks, %.3f to %.3f ns (mean %.3f)" \
            $corner $name $group [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
    }
    if {[dict get $groups top] eq {} && [dict get $groups partitions] eq {}} {
        fail "$corner $name: no register is clocked"
    }
}
