{
  "top": "fwdmod",
  "files": [
    "rtl/ihp/mem_2p.sv",
    "rtl/ihp/mem_1p.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/clock_mux.sv",
    "rtl/ihp/sync_cell.sv",
    "rtl/ihp/reset_sync.sv",
    "rtl/bin_map.sv",
    "rtl/cfg_regs.sv",
    "rtl/frame_seq.sv",
    "rtl/history.sv",
    "rtl/ifft32.sv",
    "rtl/mac_lane.sv",
    "rtl/ring_node.sv",
    "rtl/rotator.sv",
    "rtl/spreader.sv",
    "rtl/sym_in.sv",
    "rtl/synth_filter.sv",
    "rtl/fwdmod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_ring",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fwdmod_tb",
    "files": [
      "tb/fwdmod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config_change",
      "+test=late_user",
      "+test=epoch_cut",
      "+test=underrun",
      "+test=ring +seed=3",
      "+test=fifo +seed=4",
      "+test=epoch +seed=5",
      "+test=bins +seed=6",
      "+test=resets +seed=1",
      "+test=resets +seed=7",
      "+test=transfer +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/fwdmod_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
