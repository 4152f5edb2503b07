set flat_root [file normalize [file join [file dirname [info script]] ..]]

# Reads both levels as one design at a corner. The default reading links the netlists flat and reads
# the parasitics that join_spef.py wrote for the corner. FLAT_PARASITICS=levels keeps the hierarchy
# and reads each level's own SPEF, as release 2.1 did, which leaves the nets across the partition
# edges without parasitics or with part of them.
proc read_flat_design {corner label args} {
    set options [dict create -platform "" -part_netlist "" -top_netlist "" -part_build "" -top_build "" -parasitics 1]
    dict for {option value} $args {
        if {![dict exists $options $option]} {
            fail "$label: read_flat_design takes no option $option"
        }
        dict set options $option $value
    }
    set reading joined
    if {[info exists ::env(FLAT_PARASITICS)]} {
        set reading $::env(FLAT_PARASITICS)
    }
    if {$reading ni {joined levels}} {
        fail "$label: FLAT_PARASITICS must be joined or levels, not '$reading'"
    }
    set flat_build [file join $::flat_root build flat]
    if {[info exists ::env(FLAT_BUILD)]} {
        set flat_build [file normalize $::env(FLAT_BUILD)]
    }
    set suffix [expr {$corner eq "typical" ? "" : "_$corner"}]

    # files of the reading
    set part_netlist [dict get $options -part_netlist]
    set top_netlist [dict get $options -top_netlist]
    set spefs {}
    if {[dict get $options -parasitics]} {
        if {$reading eq "joined"} {
            set spefs [list [file join $flat_build meb_top_flat$suffix.spef]]
        } else {
            set spefs [list [file join [dict get $options -top_build] final meb_top$suffix.spef] \
                [file join [dict get $options -part_build] final meb_part$suffix.spef]]
        }
    }
    foreach file [concat [list [dict get $options -platform] $part_netlist $top_netlist] $spefs] {
        if {![file exists $file]} {
            fail "$label: $file is missing"
        }
    }

    # a joined file older than either level's extraction was written from another layout
    if {$spefs ne {} && $reading eq "joined"} {
        foreach level_spef [list [file join [dict get $options -top_build] final meb_top$suffix.spef] \
                [file join [dict get $options -part_build] final meb_part$suffix.spef]] {
            if {[file exists $level_spef] && [file mtime $level_spef] > [file mtime [lindex $spefs 0]]} {
                fail "$label: [lindex $spefs 0] is older than $level_spef"
            }
        }
    }

    source [dict get $options -platform]
    foreach lef [concat [list $platform(tech_lef) $platform(cell_lef)] $platform(macro_lefs)] {
        read_lef $lef
    }
    foreach lib $platform(libs_$corner) {
        read_liberty $lib
    }
    read_verilog $part_netlist
    read_verilog $top_netlist
    if {$reading eq "joined"} {
        link_design meb_top
    } else {
        link_design -hier meb_top
    }

    if {![dict get $options -parasitics]} {
        puts "note $label: parasitics left out"
        return
    }

    # parasitics
    if {$reading eq "joined"} {
        puts "note $label: parasitics [lindex $spefs 0], joined across the partition pins"
        read_spef [lindex $spefs 0]
    } else {
        lassign $spefs top_spef part_spef
        set copies {}
        foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
            lappend copies [get_full_name $cell]
        }
        if {$copies eq {}} {
            fail "$label: the top has no partition instance"
        }
        puts "note $label: parasitics $top_spef, and $part_spef in [join $copies {, }] (FLAT_PARASITICS=levels)"
        read_spef $top_spef
        foreach copy $copies {
            read_spef -path $copy $part_spef
        }
    }
    check_flat_annotation $label
}

# Every driver whose net has a load (a cell input or an output port) must have its whole net in the
# parasitics. A driver with no load, such as an unused macro output, is only counted.
proc check_flat_annotation {label} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]

    set section ""
    set found [dict create]
    set listed [dict create unannotated {} partial {}]
    set partial_loads [dict create]
    set driver ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section unannotated
            dict set found $section $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set found $section $count
        } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
            dict lappend listed $section $name
            set driver $name
        } elseif {$section eq "partial" && $driver ne "" && [regexp {^  (\S.*)$} $line -> name]} {
            dict lappend partial_loads $driver $name
        } else {
            fail "$label: cannot read the annotation report line '$line'"
        }
    }
    foreach section {unannotated partial} {
        if {![dict exists $found $section]} {
            fail "$label: the annotation report has no count of $section drivers"
        }
        if {[llength [dict get $listed $section]] != [dict get $found $section]} {
            fail "$label: the annotation report counts [dict get $found $section] $section drivers and lists\
                [llength [dict get $listed $section]]"
        }
    }

    # unannotated drivers with and without a load
    set loaded {}
    set unloaded 0
    foreach name [dict get $listed unannotated] {
        set pin [get_pins -quiet $name]
        if {$pin eq {} && [llength [get_ports -quiet $name]] == 1} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {[llength $pin] != 1} {
            fail "$label: the annotation report names $name, which is no single pin or port"
        }
        set loads 0
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                incr loads
            }
        }
        $pins finish
        if {$loads} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }

    set drivers [llength [get_pins -quiet -hierarchical \
        -filter "is_hierarchical == 0 && (direction == output || direction == tristate || direction == bidirect)" *]]
    incr drivers [llength [get_ports -quiet -filter "direction == input || direction == bidirect" *]]
    set partial [dict get $listed partial]
    set summary [format "%d drivers, %d unannotated with a load, %d partial, %d without a load" \
        $drivers [llength $loaded] [llength $partial] $unloaded]
    if {$loaded eq {} && $partial eq {}} {
        puts "annotation $label: $summary (passed)"
        return
    }
    set shown 0
    foreach name $loaded {
        if {[incr shown] <= 10} {
            puts "annotation $label: unannotated $name"
        }
    }
    foreach name $partial {
        if {[incr shown] <= 10} {
            set loads [expr {[dict exists $partial_loads $name] ? [join [dict get $partial_loads $name] {, }] : "loads not listed"}]
            puts "annotation $label: partial $name, no parasitics to $loads"
        }
    }
    fail "annotation $label: $summary"
}
