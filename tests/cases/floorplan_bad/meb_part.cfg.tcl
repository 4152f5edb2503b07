# floorplan
set placement_growth 0.06
set die_width 1230.72
set core_margin 3.84
set macro_halo 10.0
set spine_width 100.32
set band_height 200.0

# macros
set macro_rows {
    north {*u_bank0* R0}
    south {*u_bank1* MX}
}
set macro_west RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_east RM_IHPSG13_2P_512x16_c2_bm_bist
set macro_orientations {R0 MX}

# pins
set pin_layer Metal4
set pin_layers {Metal2 Metal4}
set north_pins {
    clk_core rst_n
    trg_open trg_slot* trg_abort trg_free trg_free_slot* trg_time_reset slot_closed*
    rd_start rd_slot* rd_ready rd_data* rd_valid rd_last
    cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rdata* cfg_ack
    scan_en test_mode scan_in* scan_out*
}
set adc_channels 8
set adc_bits 10
set adc_pitch 4.8

# power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 37.8
set topmetal1_width 6.0
set topmetal1_pitch 60.0

# scan
set scan_enable_port scan_en
set scan_test_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {
    clk_core {0 1 2}
}
set scan_not_last {*stage1*}

# placement
set signal_layers Metal2-TopMetal2
set placement_density 0.60
