{
  "top": "tokay_rpo",
  "files": [
    "build/g125/src/rtl/tokay_rpo.v",
    "build/g125/src/rtl/scheduler.v",
    "build/g125/src/rtl/cmd_intake.v",
    "build/g125/src/rtl/window.v",
    "build/g125/src/rtl/desc_store.v",
    "build/g125/src/rtl/pos_tracker.v",
    "build/g125/src/rtl/seek_table.v",
    "build/g125/src/rtl/eval_lane.v",
    "build/g125/src/rtl/min_reduce.v",
    "build/g125/src/rtl/sched_ctrl.v",
    "build/g125/src/rtl/clock_gate.v",
    "build/g125/src/rtl/sram_desc.v",
    "build/g125/src/rtl/sector_stage.v",
    "build/g125/src/rtl/frame_builder.v",
    "build/g125/src/rtl/link_fifo.v",
    "build/g125/src/rtl/link_tx.v",
    "build/g125/src/rtl/sram_bank.v",
    "build/g125/src/rtl/sram_fifo.v",
    "build/g125/src/rtl/sync_2ff.v",
    "build/g125/src/rtl/ring_node.v",
    "build/g125/src/rtl/clock_ctrl.v",
    "build/g125/src/rtl/clock_mux.v",
    "build/g125/src/rtl/capture_select.v",
    "build/g125/src/rtl/reset_sync.v",
    "build/g125/src/rtl/scan_enable.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "build/g125/src/tb/rpo_model.sv",
      "build/g125/src/tb/bench_pkg.sv",
      "build/g125/src/tb/formatter_model.sv",
      "build/g125/src/tb/port_layer.sv",
      "build/g125/src/tb/ring_master.sv",
      "build/g125/src/tb/tokay_rpo_tb.sv"
    ],
    "inc": [
      "build/g125/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=8.0",
      "+test=held_reads,decision +seed=2 +period_ns=8.0",
      "+test=ordering,decision +seed=3 +period_ns=8.0",
      "+test=curve,readback +seed=4 +period_ns=8.0",
      "+test=scan_enable,sectors,test_mode +seed=5 +period_ns=8.0",
      "+test=link_reset +seed=6 +period_ns=8.0",
      "+test=core_reset +seed=7 +period_ns=8.0",
      "+test=ring_reset,held_writes +seed=8 +period_ns=8.0",
      "+test=reset_sweep +seed=9 +period_ns=8.0",
      "+test=reset_random +seed=10 +period_ns=8.0",
      "+test=segments +seed=11 +period_ns=8.0",
      "+test=queue +seed=12 +period_ns=8.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/g125/src/tb/rpo_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/g125/config.mk",
    "sdc": [
      "constraints/g125/func.sdc"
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
