{
  "top": "meb_part",
  "files": [
    "rtl/common/meb_sync.sv",
    "rtl/ihp/meb_clock_gate.sv",
    "rtl/ihp/meb_sram_512x32.sv",
    "rtl/ihp/meb_sram_512x16.sv",
    "rtl/part/meb_ecc_encode.sv",
    "rtl/part/meb_ecc_decode.sv",
    "rtl/part/meb_bank.sv",
    "rtl/part/meb_writer.sv",
    "rtl/part/meb_reader.sv",
    "rtl/part/meb_event_store.sv",
    "rtl/part/meb_capture.sv",
    "rtl/part/meb_ring.sv",
    "rtl/part/meb_former.sv",
    "rtl/part/meb_lane.sv",
    "rtl/part/meb_window.sv",
    "rtl/part/meb_part_config.sv",
    "rtl/part/meb_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "meb_tb",
    "files": [
      "rtl/ihp/meb_sram_256x32.sv",
      "rtl/top/meb_reset_sync.sv",
      "rtl/top/meb_reset_copy.sv",
      "rtl/top/meb_dl_rx.sv",
      "rtl/top/meb_cmd_fifo.sv",
      "rtl/top/meb_cmd_dispatch.sv",
      "rtl/top/meb_slot_mgr.sv",
      "rtl/top/meb_cfg.sv",
      "rtl/top/meb_merge_fifo.sv",
      "rtl/top/meb_merger.sv",
      "rtl/top/meb_ul_framer.sv",
      "rtl/top/meb_top.sv",
      "tb/models/sg13g2_slgcp_1.v",
      "tb/meb_tb_pkg.sv",
      "tb/meb_tb.sv"
    ],
    "inc": ["tb"],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=review_a",
      "+test=review_b",
      "+test=review_c",
      "+test=protocol_a",
      "+test=protocol_b",
      "+test=gating"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/meb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/meb_part.cfg.tcl",
    "sdc": [
      "flow/constraints/meb_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
