# floorplan: the width holds the two macro columns and the spine, and the height is derived
# for 52% utilization; layout added 10% to the synthesized cells with scan in release 1.2
# (530,641 against 482,100 um2)
set target_utilization 0.52
set placement_growth 0.10
set die_width 1230.72
# space between the north edge and the top's TopMetal2 straps
set strap_margin 2.0
set core_margin 3.84
set macro_halo 20.0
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
    clk_core {0 1 2 3}
}
set scan_not_last {*stage1*}

# placement
set signal_layers Metal1-TopMetal1
set placement_density 0.60
# constant loads in groups of the kit's fanout limit, each with its own tie cell nearby
set tie_fanout 8
set tie_tile 40.0
set root_gate_pattern *.u_cell
set root_gate_inset 40.0
set ungated_sink_inset 60.0

# clock tree: the kit's fanout limit of 8 binds the leaves too
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_max_sink_slew 0.22
set clock_gate_buffer sg13g2_buf_2
# buffers only: where the rows had room, the tree builder met its leaf aim with pairs of
# small inverters, which count two cells where a buffer counts one
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the registers on the free clock get a branch of their own (meb_part.free_branch.tcl)
set free_branch meb_part.free_branch.tcl
set free_branch_clock clk_core
set free_branch_leaf sg13g2_buf_1
set free_branch_delay sg13g2_dlygate4sd3_1
set free_branch_trim sg13g2_dlygate4sd1_1
set free_branch_fine sg13g2_buf_1
# the root gates at the port or on the free branch's chain, their delay behind them
# (meb_part.gate_taps.tcl); the margin keeps the enables clear of the input budgets
set gate_taps meb_part.gate_taps.tcl
set gate_tap_enable_margin 0.5
set gate_tap_buffer sg13g2_buf_2
set gate_tap_buffer_delay 0.12
set gate_tap_driver sg13g2_buf_2
set gate_tap_delay sg13g2_dlygate4sd3_1
set gate_tap_trims {sg13g2_dlygate4sd1_1 sg13g2_buf_1}

# repair after the tree; the SRAMs ask up to 0.35 ns of hold at the fast corner
# the margin only covers the change from estimated to routed wires: the routed ECO holds the
# final margin, and a wider one here buffered every path from the partitions to the merger
set repair_setup_margin 0.0
set repair_hold_margin 0.05

# global route
set global_route_adjustments {Metal2 0.5 Metal3 0.5 Metal4 0.1 Metal5 0.15 TopMetal1 0.15}

# antennas
set antenna_cell sg13g2_antennanp
set block_antenna_masters {}
set antenna_margin 30

# detailed route
set route_end_iterations 64

# ECO on the routed database: hold cells where extraction leaves less than this
set eco_hold_margin 0.04

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
