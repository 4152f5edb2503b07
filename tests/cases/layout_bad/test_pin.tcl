read_db $::env(FLOW_IN)

# the test pins of inserted clock gates (one, or TEST_PINS) fed from test_mode, which the flow does not time from
set count 1
if {[info exists ::env(TEST_PINS)]} {
    set count $::env(TEST_PINS)
}
set block [ord::get_db_block]
set source [$block findNet test_mode]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match "u_gate_*" [$inst getName]]} continue
    set pin [$inst findITerm SCE]
    puts "moved [$inst getName]/SCE from [[$pin getNet] getName] to test_mode"
    $pin disconnect
    $pin connect $source
    if {[incr count -1] == 0} break
}
write_db $::env(FLOW_OUT)/damaged.odb
