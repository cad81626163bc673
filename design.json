{
  "top": "sav",
  "files": [
    "rtl/sav_pkg.sv",
    "rtl/sav_sync.sv",
    "rtl/sav_reset_sync.sv",
    "rtl/sav_clock_gate.sv",
    "rtl/sav_sram_256x256.sv",
    "rtl/sav_sram_256x128.sv",
    "rtl/sav_hash.sv",
    "rtl/sav_refill.sv",
    "rtl/sav_bucket.sv",
    "rtl/sav_arbiter.sv",
    "rtl/sav_compare.sv",
    "rtl/sav_init.sv",
    "rtl/sav_time_base.sv",
    "rtl/sav_table_port.sv",
    "rtl/sav_forward.sv",
    "rtl/sav_ingress.sv",
    "rtl/sav_issue.sv",
    "rtl/sav_update_port.sv",
    "rtl/sav_policer.sv",
    "rtl/sav_verdict.sv",
    "rtl/sav_window.sv",
    "rtl/sav_pipeline.sv",
    "rtl/sav_passthru.sv",
    "rtl/sav_ring_node.sv",
    "rtl/sav_reg_xfer.sv",
    "rtl/sav_regs.sv",
    "rtl/sav.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "sav_tb", "files": ["tb/sav_tb_pkg.sv", "tb/sav_tb.sv"], "inc": [],
            "data": ["tests/cases/replay_mix.hex", "tests/cases/replay_adjacent.hex", "tests/cases/replay_burst.hex"],
            "timescale": "1ns/1ps", "seconds": 20,
            "plusargs": ["+test=basic", "+test=adjacent", "+test=window", "+test=refresh", "+test=ring",
                         "+test=core_reset", "+test=ring_reset", "+test=both_resets", "+test=bursts",
                         "+test=workload", "+test=replay", "+test=random +seed=3"]},
  "spec": "doc/specification.rst",
  "model": "model/sav_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/sav_func.sdc"]
  },
  "goal": {"figure": "bench_check_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
