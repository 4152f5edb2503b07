# Sign-off names the mode in SIGNOFF_MODE. Synthesis and layout name none and
# leave scan_en and test_mode free, so that shift paths get hold repair too.
set top_mode implementation
if {[info exists ::env(SIGNOFF_MODE)]} {
    set top_mode $::env(SIGNOFF_MODE)
}
if {$top_mode ni {implementation func shift}} {
    error "meb_top.sdc: no constraints for mode $top_mode"
}

# clocks
set core_period 8.680
set uplink_period 12.5
set downlink_period 25.0
if {$top_mode eq "shift"} {
    set core_period 40.0
    set uplink_period 40.0
    set downlink_period 40.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_up -period $uplink_period [get_ports clk_up]
set_clock_uncertainty -setup 0.38 [get_clocks clk_up]
set_clock_uncertainty -hold 0.05 [get_clocks clk_up]

create_clock -name clk_dn -period $downlink_period [get_ports clk_dn]
set_clock_uncertainty -setup 0.75 [get_clocks clk_dn]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dn]

# mode pins
if {$top_mode eq "func"} {
    # functional operation holds the scan enable and test mode low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$top_mode eq "shift"} {
    # shift: scan flops take their scan input, clock gates are open and the reset synchronizers are bypassed
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# design rules, derived in the specification (section Design rules)
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]
set_max_capacitance 0.6 [all_inputs -no_clocks]
set_max_capacitance 0.15 [get_ports {clk_core clk_up clk_dn}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set uplink [at_mean_arrival clk_up]
set downlink [at_mean_arrival clk_dn]

# adc, south edge, clk_core
set adc_inputs [get_ports {adc_data[*] adc_valid[*]}]
set_input_delay {*}$core -max 3.5 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# downlink, clk_dn
set_input_delay {*}$downlink -max 12.5 [get_ports {dl_data[*]}]
set_input_delay {*}$downlink -min 0.0 [get_ports {dl_data[*]}]

# uplink, clk_up
set_input_delay {*}$uplink -max 5.6 [get_ports ul_ready]
set_input_delay {*}$uplink -min 0.0 [get_ports ul_ready]

set uplink_outputs [get_ports {ul_data[*] ul_valid}]
set_output_delay {*}$uplink -max 5.6 $uplink_outputs
set_output_delay {*}$uplink -min 0.0 $uplink_outputs

# scan: chains 0 to 17 on clk_core, 18 on clk_up, 19 on clk_dn
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4.0 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 4.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_outputs]

set_input_delay {*}$uplink -max 4.0 [get_ports {scan_in[18]}]
set_input_delay {*}$uplink -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$uplink -max 4.0 [get_ports {scan_out[18]}]
set_output_delay {*}$uplink -min 0.0 [get_ports {scan_out[18]}]

set_input_delay {*}$downlink -max 4.0 [get_ports {scan_in[19]}]
set_input_delay {*}$downlink -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$downlink -max 4.0 [get_ports {scan_out[19]}]
set_output_delay {*}$downlink -min 0.0 [get_ports {scan_out[19]}]

# scan_en and test_mode are held in both sign-off modes. Layout times them on
# clk_core, and the crossing bounds below carry them into the other domains.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 2.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# Layout times scan_en against its shift window and not the functional period, which
# buffered it for timing far beyond the fanout limit. It changes only with every clock low,
# 20 ns before the next edge, and the arrival at every scan enable and clock gate test pin
# is checked on the final layout (make scan-en-arrival). Sign-off holds it in both modes.
if {$top_mode eq "implementation"} {
    set_max_delay 14.0 -from [get_ports scan_en]
}

# resets
# The reset pins are asynchronous to every clock. Each is bounded to 8.0 ns
# from the pin, below the shortest period, so that a release reaches every
# synchronizer (in shift, every register) within one cycle. Hold is cut
# because the release is synchronized, or held by the tester in shift.
set reset_inputs [get_ports {rst_core_n rst_up_n rst_dn_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# crossings
# Every path between two clocks ends on the first stage of a synchronizer
# (Gray pointers of the command FIFO and the merge FIFO) or on a command FIFO
# word that is read only after its pointer has crossed. The bound of 8.0 ns
# is below every source period, so a Gray pointer never skews by a whole
# cycle. Hold between asynchronous clocks has no meaning and is cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dn] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dn] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dn]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dn]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_up]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_up]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_up] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_up] -to [get_clocks clk_core]
