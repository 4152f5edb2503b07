-DFUNCTIONAL
-Itb
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/common/meb_sync.sv
rtl/ihp/meb_clock_gate.sv
rtl/ihp/meb_sram_256x32.sv
rtl/ihp/meb_sram_512x16.sv
rtl/ihp/meb_sram_512x32.sv
rtl/part/meb_bank.sv
rtl/part/meb_capture.sv
rtl/part/meb_ecc_decode.sv
rtl/part/meb_ecc_encode.sv
rtl/part/meb_event_store.sv
rtl/part/meb_former.sv
rtl/part/meb_lane.sv
rtl/part/meb_part.sv
rtl/part/meb_part_config.sv
rtl/part/meb_reader.sv
rtl/part/meb_ring.sv
rtl/part/meb_window.sv
rtl/part/meb_writer.sv
rtl/top/meb_cfg.sv
rtl/top/meb_cmd_dispatch.sv
rtl/top/meb_cmd_fifo.sv
rtl/top/meb_dl_rx.sv
rtl/top/meb_merge_fifo.sv
rtl/top/meb_merger.sv
rtl/top/meb_reset_copy.sv
rtl/top/meb_reset_sync.sv
rtl/top/meb_slot_mgr.sv
rtl/top/meb_top.sv
rtl/top/meb_ul_framer.sv
tb/meb_tb_pkg.sv
tb/meb_tb.sv
