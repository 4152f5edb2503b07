# floorplan
set side_margin 20.16
set channel_width 20.16
# rows under each partition's halo hold the buffers of the ADC ports
set south_gap 41.58
# the strip holds the top logic and the 20 um channel above the partitions, whose halo takes it
set strip_height 238.14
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
# The strip's long nets route on the upper layers, which the platform's single signal
# value reads three times too resistive, so repair estimates wires from the extraction rules.
set estimate_from_extraction_rules 1
# constant loads in groups of the kit's fanout limit, each with its own tie cell nearby
set tie_fanout 8
set tie_tile 40.0
set root_gate_pattern *.u_cell
set root_gate_inset 15.0
# every other register and clock gate on a free clock goes beside its clock port, so that
# the free trees stay short; the partitions' reset synchronizers go there too, since left
# beside their partitions they drew the clk_core tree out to them (0.597 against 0.401 mW)
set ungated_sink_inset 15.0

# clock tree: the kit's fanout limit of 8 binds the leaves too; the
# partitions' clock pins are sinks with the latency that their views give
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_max_sink_slew 0.22
set clock_gate_buffer sg13g2_buf_8

# clk_core trunk to the partitions' clock pins, above them in the strip
set clock_trunk meb_top.trunk.tcl
set trunk_clock clk_core
set trunk_block meb_part
set trunk_buffer sg13g2_buf_16
set trunk_delay_buffer sg13g2_buf_4
set trunk_offset 24.0
# the longest run that one trunk buffer drives within the clock slew limit at the slow corner;
# the run from the port to the centre (about 1,600 um) read 0.27 ns at the centre's input
set trunk_span 1400.0
# the offset that the balance may leave at either corner, at the tree and on the routed top
set trunk_balance_limit 0.15

# repair after the tree; the FIFO macros ask up to 0.35 ns of hold at the fast corner
# the margin only covers the change from estimated to routed wires: the routed ECO holds the
# final margin, and a wider one here buffered every path from the partitions to the merger
set repair_setup_margin 0.0
set repair_hold_margin 0.05
set scan_in_delay_cell sg13g2_dlygate4sd3_1

# global route: detailed routing takes seconds at this level, so the lower
# layers keep more of their capacity than in the partition
set global_route_adjustments {Metal1 0.5 Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# antennas
set antenna_cell sg13g2_antennanp
set block_antenna_masters {meb_part}
# The kit's cumulative limit of 200 over a partition input's gate area (0.18 um2) is 36 um2 of
# metal, about 180 um of minimum-width wire: nets spanning under half that (80 um bounding
# box, against routes of up to twice their span) need no diode.
set block_antenna_span 80.0
set antenna_margin 30

# detailed route
set route_end_iterations 64

# ECO on the routed database: hold cells where extraction leaves less than this
set eco_hold_margin 0.04
# Paths from the input ports stay out of the ECO. On the routed top its repair put 256 hold
# cells on them, 217 on the ADC inputs, whose hold the same session reads at 0.068 ns or more
# at the fast corner; the tree stage repairs them, and sign-off judges them.
set eco_hold_inputs 0

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
