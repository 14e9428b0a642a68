{
  "top": "amxeq_slice",
  "files": [
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_64x256.v",
    "rtl/win_stage.v",
    "rtl/mimo_fir.v",
    "rtl/coef_store.v",
    "rtl/grad_chain.v",
    "rtl/cfg_regs.v",
    "rtl/core_cmd.v",
    "rtl/block_ctrl.v",
    "rtl/capture.v",
    "rtl/mon_rx.v",
    "rtl/loopback.v",
    "rtl/lms_lane.v",
    "rtl/lms_engine.v",
    "rtl/amxeq_slice.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9142857, "target_ns": 0.9142857},
    {"port": "cfg_clk", "period_ns": 1.8285714, "target_ns": 1.8285714},
    {"port": "mon_clk", "period_ns": 6.4, "target_ns": 6.4}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true},
    {"port": "mon_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "amxeq_slice_tb",
    "files": ["tb/amxeq_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=coef",
      "+test=chain",
      "+test=twoblocks",
      "+test=rst_core",
      "+test=rst_cfg",
      "+test=rst_mon",
      "+test=rst_min_req",
      "+test=rst_min_fifo",
      "+test=rst_min_fifo +seed=2",
      "+test=twoblocks +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/amxeq_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
