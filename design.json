{
  "top": "tokay_rpo",
  "files": [
    "rtl/tokay_rpo.v",
    "rtl/scheduler.v",
    "rtl/cmd_intake.v",
    "rtl/window.v",
    "rtl/desc_store.v",
    "rtl/pos_tracker.v",
    "rtl/seek_table.v",
    "rtl/eval_lane.v",
    "rtl/min_reduce.v",
    "rtl/sched_ctrl.v",
    "rtl/clock_gate.v",
    "rtl/sram_desc.v",
    "rtl/sector_stage.v",
    "rtl/frame_builder.v",
    "rtl/link_fifo.v",
    "rtl/link_tx.v",
    "rtl/sram_bank.v",
    "rtl/sram_fifo.v",
    "rtl/sync_2ff.v",
    "rtl/ring_node.v",
    "rtl/clock_ctrl.v",
    "rtl/clock_mux.v",
    "rtl/capture_select.v",
    "rtl/reset_sync.v",
    "rtl/scan_enable.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_link", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_ring", "period_ns": 40, "target_ns": 40},
    {"port": "clk_scan", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tokay_rpo_tb",
    "files": ["tb/rpo_model.sv", "tb/bench_pkg.sv", "tb/formatter_model.sv", "tb/port_layer.sv", "tb/ring_master.sv", "tb/tokay_rpo_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=decision +seed=2",
      "+test=ordering +seed=3",
      "+test=curve +seed=4",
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
  "model": "tb/rpo_model.sv",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "stream_mwords_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
