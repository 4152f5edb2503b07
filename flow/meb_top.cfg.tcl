# floorplan
set side_margin 20.16
set channel_width 20.16
set south_gap 7.56
set strip_height 219.24
set macro_halo 20.0

# macros
set partition_master meb_part
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set fifo_gap 120.0
set macro_orientations {R0}

# pins
set pin_layer Metal4
set pin_layers {Metal2 Metal4}
set uplink_pins {ul_data* ul_valid ul_ready}
set west_pins {clk_core clk_up clk_dn rst_core_n rst_up_n rst_dn_n dl_data* scan_en test_mode scan_in* scan_out*}
set west_pin_span 600.0

# power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 37.8
set topmetal1_width 6.0
set topmetal1_pitch 60.0
set topmetal2_width 10.0
set topmetal2_pitch 100.0

# scan
set scan_enable_port scan_en
set scan_test_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {
    clk_core {16 17}
    clk_up {18}
    clk_dn {19}
}
set scan_not_last {*stage1*}

# placement
set signal_layers Metal1-TopMetal1
set placement_density 0.60
set root_gate_pattern *.u_cell
set root_gate_inset 15.0
