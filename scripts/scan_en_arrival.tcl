set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {text} {
    puts "FAIL scan_en arrival: $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

if {![info exists ::env(SCAN_EN_LEVEL)] || $::env(SCAN_EN_LEVEL) ni {meb_part meb_top}} {
    fail "set SCAN_EN_LEVEL to meb_part or meb_top"
}
set level $::env(SCAN_EN_LEVEL)
set build [file join $root build]
set part_build [file normalize [setting PART_BUILD [file join $build meb_part]]]
set top_build [file normalize [setting TOP_BUILD [file join $build meb_top]]]
set platform_file [setting SCAN_EN_PLATFORM [file join $build platform ihp platform.tcl]]
set part_netlist [setting SCAN_EN_PART_NETLIST [file join $part_build final meb_part.v]]
set part_spef [setting SCAN_EN_PART_SPEF [file join $part_build final meb_part_slow.spef]]
set top_netlist [setting SCAN_EN_TOP_NETLIST [file join $top_build final meb_top.v]]
source [file join $root scripts flat_design.tcl]

# the tester changes scan_en at a falling edge of the 40 ns shift clock, half a period before the next rising edge
set period [setting SCAN_EN_WINDOW 20.0]
if {![string is double -strict $period] || $period <= 0} {
    fail "$level: SCAN_EN_WINDOW must be a time in ns above 0, not '$period'"
}

# slow corner views, netlists and parasitics; the top flat with the parasitics joined across the partition pins
if {$level eq "meb_top"} {
    read_flat_design slow $level -platform $platform_file -part_netlist $part_netlist -top_netlist $top_netlist \
        -part_build $part_build -top_build $top_build
} else {
    foreach file [list $platform_file $part_netlist $part_spef] {
        if {![file exists $file]} {
            fail "$level: $file is missing"
        }
    }
    source $platform_file
    foreach lef [concat [list $platform(tech_lef) $platform(cell_lef)] $platform(macro_lefs)] {
        read_lef $lef
    }
    foreach lib $platform(libs_slow) {
        read_liberty $lib
    }
    read_verilog $part_netlist
    link_design -hier $level
    puts "note $level: parasitics $part_spef"
    read_spef $part_spef
}

# scan_en changes at the port at time 0, driven as the chip drives every input, with the constraints' late derate
if {[get_ports -quiet scan_en] eq {}} {
    fail "$level has no port scan_en"
}
create_clock -name scan_en_change -period $period
set_input_delay 0.0 -clock scan_en_change [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set_timing_derate -late 1.05

# The timer starts an unclocked arrival at every input without a delay, so the other inputs are disabled
# to leave arrivals from scan_en alone. test_mode gets no case value, which could block a gate that both
# pins feed.
foreach port [all_inputs] {
    if {[get_name $port] ne "scan_en"} {
        set_disable_timing $port
    }
}
puts "note $level: slow corner, arrival from the port scan_en with zero input delay, driven by sg13g2_buf_4"

# scan enables of the scan flops and test enables of the clock gates
set classes {{scan flops} sg13g2_sdfrbpq_* {clock gates} sg13g2_slgcp_1}
set others {}
set pins [dict create]
foreach pin [get_pins -quiet -hierarchical */SCE] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set class ""
    foreach {name pattern} $classes {
        if {[string match $pattern $master]} {
            set class $name
        }
    }
    if {$class eq ""} {
        lappend others $master
        continue
    }
    dict lappend pins $class $pin
}
if {$others ne {}} {
    fail "$level: [llength $others] SCE pins on cells of neither class ([join [lsort -unique $others] {, }])"
}

# latest arrival at each pin; the pin properties hold arrivals only after a timing update, which worst_slack runs
worst_slack -max
set latest -1.0
set latest_pin {}
set total 0
set reached 0
set unreached {}
foreach {name pattern} $classes {
    if {![dict exists $pins $name]} {
        fail "$level: no $pattern/SCE pin found"
    }
    set class_latest -1.0
    set class_pin {}
    set class_reached 0
    foreach pin [dict get $pins $name] {
        set arrival ""
        foreach property {arrival_max_rise arrival_max_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e6 && ($arrival eq "" || $value > $arrival)} {
                set arrival $value
            }
        }
        incr total
        if {$arrival eq ""} {
            lappend unreached [get_full_name $pin]
            continue
        }
        incr reached
        incr class_reached
        if {$arrival > $class_latest} {
            set class_latest $arrival
            set class_pin $pin
        }
    }
    set count [llength [dict get $pins $name]]
    if {$class_reached} {
        puts [format "arrival %s %s: %d of %d pins reached, latest %.3f ns at %s" \
            $level $name $class_reached $count $class_latest [get_full_name $class_pin]]
    } else {
        puts [format "arrival %s %s: none of %d pins reached" $level $name $count]
    }
    if {$class_reached && $class_latest > $latest} {
        set latest $class_latest
        set latest_pin $class_pin
    }
}

foreach pin [lrange $unreached 0 9] {
    puts "unreached $level: $pin"
}
if {$unreached ne {}} {
    fail [format "%s: %d of %d pins have no arrival from scan_en" $level [llength $unreached] $total]
}
# the latest path must start at scan_en
set path [find_timing_paths -unconstrained -to $latest_pin -path_delay max]
if {$path eq {} || [get_full_name [get_property $path startpoint]] ne "scan_en"} {
    fail "$level: the latest arrival at [get_full_name $latest_pin] does not start at scan_en"
}
set verdict [expr {$latest <= $period ? "PASS" : "FAIL"}]
puts [format "%s scan_en arrival %s slow: latest %.3f ns at %s, %d of %d pins reached (window %g ns from a falling to the next rising edge)" \
    $verdict $level $latest [get_full_name $latest_pin] $reached $total $period]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
