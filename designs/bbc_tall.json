{
  "top": "bbc_tall",
  "files": [
    "rtl/bbc_sync.sv",
    "rtl/bbc_reset_sync.sv",
    "rtl/bbc_clock_gate.sv",
    "rtl/bbc_bank_gate.sv",
    "rtl/bbc_sram_64x64.sv",
    "rtl/bbc_input.sv",
    "rtl/bbc_nco.sv",
    "rtl/bbc_mixer.sv",
    "rtl/bbc_mac_lane.sv",
    "rtl/bbc_filter_group.sv",
    "rtl/bbc_schedule.sv",
    "rtl/bbc_sideband.sv",
    "rtl/bbc_output.sv",
    "rtl/bbc_regs.sv",
    "rtl/bbc_ring.sv",
    "rtl/bbc.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bbc_tb",
    "files": ["tb/bbc_port_checks.sv", "tb/bbc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ring",
      "+test=servo",
      "+test=errors",
      "+test=enable",
      "+test=lowlevel",
      "+test=lowlevel +case=sums",
      "+test=hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bbc.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/bbc_tall_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": 32},
  "lineage": {"kind": "own", "documents": []},
  "defines": {"BBC_TALL": "1"}
}
