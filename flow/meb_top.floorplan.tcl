source [file join [file dirname [info script]] common.tcl]

read_libraries
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc microns {value} {
    expr {$value / double($::dbu)}
}

# outline from the partition's abstract: four in a row on the south edge
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set row_height $platform(row_height)
set die_width [expr {2 * $side_margin + 4 * $partition_width + 3 * $channel_width}]
set die_height [snap [expr {$south_gap + $partition_height + $strip_height}] $row_height]
puts [format "outline: partition %.2f x %.2f um, die %.2f x %.2f um" $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $platform(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $platform(site_width) $row_height [expr {$die_width - $platform(site_width)}] [expr {$die_height - $row_height}]]
source $platform(tracks)
routing_layers

# partitions by name, u_part0 at the west
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
    error "floorplan: [llength $partitions] instances of $partition_master, four expected"
}
set index 0
foreach inst $partitions {
    set x [expr {$side_margin + $index * ($partition_width + $channel_width)}]
    place_macro -macro_name [$inst getName] -location [list $x $south_gap] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "partition [$inst getName] at $x $south_gap"
    incr index
}

# the merge FIFO at the middle of the strip's north edge, the uplink pins between its macros
set fifos [instances_of $fifo_master]
set fifo_width [microns [[$db findMaster $fifo_master] getWidth]]
set fifo_height [microns [[$db findMaster $fifo_master] getHeight]]
set fifo_y [expr {$die_height - $macro_halo - $fifo_height}]
set fifo_x [snap [expr {($die_width - $fifo_gap) / 2 - $fifo_width}] $platform(site_width)]
foreach inst $fifos {
    place_macro -macro_name [$inst getName] -location [list $fifo_x $fifo_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "fifo [$inst getName] at $fifo_x $fifo_y"
    set fifo_x [expr {$fifo_x + $fifo_width + $fifo_gap}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# adc pins straight under each partition's own
proc pin_centre {master pin} {
    set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set adc_width [llength [get_ports {adc_data[*]}]]
set adc_bits [expr {$adc_width / 4}]
set index 0
foreach inst $partitions {
    set origin [lindex [$inst getOrigin] 0]
    for {set bit 0} {$bit < $adc_bits} {incr bit} {
        set x [microns [expr {$origin + [lindex [pin_centre $partition "adc_data\[$bit\]"] 0]}]]
        place_pin -pin_name "adc_data\[[expr {$index * $adc_bits + $bit}]\]" -layer $pin_layer \
            -location [list $x 0] -force_to_die_boundary
    }
    set x [microns [expr {$origin + [lindex [pin_centre $partition adc_valid] 0]}]]
    place_pin -pin_name "adc_valid\[$index\]" -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    incr index
}

# uplink between the FIFO macros, the other top-facing pins west of them
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set gap_x0 [expr {[snap [expr {($die_width - $fifo_gap) / 2 - $fifo_width}] $platform(site_width)] + $fifo_width}]
set gap_x1 [expr {$gap_x0 + $fifo_gap}]
set_io_pin_constraint -pin_names [port_names $uplink_pins] -region top:[expr {$gap_x0 + 2}]-[expr {$gap_x1 - 2}]
set west_x1 [expr {$gap_x0 - $fifo_width - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region top:[expr {$west_x1 - $west_pin_span}]-$west_x1
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

run_hook floorplan
save_stage 1_floorplan
