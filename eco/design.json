{
  "top": "tokay_rpo",
  "files": [
    "build/eco/src/rtl/tokay_rpo.v",
    "build/eco/src/rtl/scheduler.v",
    "build/eco/src/rtl/cmd_intake.v",
    "build/eco/src/rtl/window.v",
    "build/eco/src/rtl/desc_store.v",
    "build/eco/src/rtl/pos_tracker.v",
    "build/eco/src/rtl/seek_table.v",
    "build/eco/src/rtl/eval_lane.v",
    "build/eco/src/rtl/min_reduce.v",
    "build/eco/src/rtl/sched_ctrl.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sram_desc.v",
    "build/eco/src/rtl/sector_stage.v",
    "build/eco/src/rtl/frame_builder.v",
    "build/eco/src/rtl/link_fifo.v",
    "build/eco/src/rtl/link_tx.v",
    "build/eco/src/rtl/sram_bank.v",
    "build/eco/src/rtl/sram_fifo.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/ring_node.v",
    "build/eco/src/rtl/clock_ctrl.v",
    "build/eco/src/rtl/clock_mux.v",
    "build/eco/src/rtl/capture_select.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/scan_enable.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_link",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "clk_scan",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tokay_rpo_tb",
    "files": [
      "build/eco/src/tb/rpo_model.sv",
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/formatter_model.sv",
      "build/eco/src/tb/port_layer.sv",
      "build/eco/src/tb/ring_master.sv",
      "build/eco/src/tb/tokay_rpo_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=decision +seed=2",
      "+test=ordering +seed=3",
      "+test=curve,readback +seed=4",
      "+test=scan_enable,sectors,test_mode +seed=5",
      "+test=link_reset +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset,held_writes +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=reset_random +seed=10",
      "+test=segments +seed=11",
      "+test=queue +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/rpo_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "stream_mwords_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
