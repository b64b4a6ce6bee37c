{
  "top": "digenite_dop",
  "files": [
    "rtl/digenite_dop.v",
    "rtl/dop_clean.v",
    "rtl/dop_clean_datapath.v",
    "rtl/dop_clock_gate.v",
    "rtl/dop_ctrl_port.v",
    "rtl/dop_ctrl_regs.v",
    "rtl/dop_detect_out.v",
    "rtl/dop_lane.v",
    "rtl/dop_reset_sync.v",
    "rtl/dop_segment_writer.v",
    "rtl/dop_snapshot_store.v",
    "rtl/dop_spectrum_store.v",
    "rtl/dop_sram_256x48.v",
    "rtl/dop_sram_256x64.v",
    "rtl/dop_sram_64x64.v",
    "rtl/dop_sync.v",
    "rtl/dop_transform.v",
    "rtl/dop_twiddle_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8,
      "target_ns": 7.8
    },
    {
      "port": "c_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "c_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dop_tb",
    "files": [
      "tb/dop_model.sv",
      "tb/dop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=traffic +seed=3",
      "+test=traffic +seed=4",
      "+test=control",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=numeric",
      "+test=segments",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dop_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/digenite_dop_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
