set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
source $env(SYNTH_PLATFORM)
file mkdir $out

# libraries, slow corner, macros after the cells
foreach lib $platform(libs_slow) {
    read_liberty $lib
}
read_lef $platform(tech_lef)
read_lef $platform(cell_lef)
foreach lef $platform(macro_lefs) {
    read_lef $lef
}

set_thread_count $env(SYNTH_THREADS)
set_dont_use $platform(dont_use)

# scan flops come in later, by a swap after the floorplan
if {[info exists platform(scan_cells)]} {
    set_dont_use [lmap {plain scan} $platform(scan_cells) { set scan }]
}
set_tie_cells -high $platform(tie_high) -low $platform(tie_low)

# register enables become clock gates; their test pin is tied low here and to scan_en by the scan swap after the floorplan
unset_dont_use $platform(clock_gate)
set_clock_gating -cells $platform(clock_gate)

# registers stay as written so the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
    set blackboxes $env(SYNTH_BLACKBOX)
}
set read_options [list -top $top]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
