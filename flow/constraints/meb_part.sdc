# Sign-off names the mode in SIGNOFF_MODE. Synthesis and layout name none and
# leave scan_en and test_mode free, so that shift paths get hold repair too.
set partition_mode implementation
if {[info exists ::env(SIGNOFF_MODE)]} {
    set partition_mode $::env(SIGNOFF_MODE)
}
if {$partition_mode ni {implementation func shift}} {
    error "meb_part.sdc: no constraints for mode $partition_mode"
}

# clk_core
set core_period 8.680
if {$partition_mode eq "shift"} {
    set core_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# mode pins
if {$partition_mode eq "func"} {
    # functional operation holds the scan enable and test mode low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$partition_mode eq "shift"} {
    # shift: every scan flop takes its scan input and every clock gate is open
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
set_max_capacitance 0.15 [get_ports {clk_core}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# adc, south edge
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core -max 3.8 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# core reset from the top's synchronizer
set_input_delay {*}$core -max 4.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# trigger, readout and configuration, north edge
set north_inputs [get_ports {trg_open trg_slot[*] trg_abort trg_free trg_free_slot[*] trg_time_reset rd_start rd_slot[*] rd_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max 6.0 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs

set north_outputs [get_ports {slot_closed[*] rd_data[*] rd_valid rd_last cfg_rdata[*] cfg_ack}]
set_output_delay {*}$core -max 5.0 $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# scan, north edge
set_input_delay {*}$core -max 4.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# Layout times scan_en against its shift window and not the functional period, which
# buffered it for timing far beyond the fanout limit. It changes only with every clock low,
# 20 ns before the next edge, and the arrival at every scan enable and clock gate test pin
# is checked on the final layout (make scan-en-arrival). Sign-off holds it in both modes.
if {$partition_mode eq "implementation"} {
    set_max_delay 14.0 -from [get_ports scan_en]
}

set_input_delay {*}$core -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
