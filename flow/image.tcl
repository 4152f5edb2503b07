source $::env(FLOW_PLATFORM)

read_lef $platform(tech_lef)
read_lef $platform(cell_lef)
foreach lef $platform(macro_lefs) {
    read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
    foreach lef $::env(FLOW_BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(FLOW_IN)

# the grid's wires would hide the cells; this session writes nothing back
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUT)
