{
  "top": "palette_ep",
  "files": [
    "build/stepping/src/rtl/pe_sync.sv",
    "build/stepping/src/rtl/pe_reset_sync.sv",
    "build/stepping/src/rtl/pe_clock_gate.sv",
    "build/stepping/src/rtl/pe_sram_1p_512x64.sv",
    "build/stepping/src/rtl/pe_sram_1p_512x32.sv",
    "build/stepping/src/rtl/pe_sram_2p_512x32.sv",
    "build/stepping/src/rtl/pe_twiddle_rom.sv",
    "build/stepping/src/rtl/pe_ingest_sample.sv",
    "build/stepping/src/rtl/pe_pilot_fifo.sv",
    "build/stepping/src/rtl/pe_ingest_check.sv",
    "build/stepping/src/rtl/pe_taper.sv",
    "build/stepping/src/rtl/pe_history.sv",
    "build/stepping/src/rtl/pe_interpolator.sv",
    "build/stepping/src/rtl/pe_front.sv",
    "build/stepping/src/rtl/pe_butterfly.sv",
    "build/stepping/src/rtl/pe_transform.sv",
    "build/stepping/src/rtl/pe_corner_turn.sv",
    "build/stepping/src/rtl/pe_power.sv",
    "build/stepping/src/rtl/pe_map.sv",
    "build/stepping/src/rtl/pe_sequencer.sv",
    "build/stepping/src/rtl/pe_core.sv",
    "build/stepping/src/rtl/pe_tracker_lane.sv",
    "build/stepping/src/rtl/pe_echo_tracker.sv",
    "build/stepping/src/rtl/pe_echo_output.sv",
    "build/stepping/src/rtl/pe_echo.sv",
    "build/stepping/src/rtl/pe_host.sv",
    "build/stepping/src/rtl/palette_ep.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "fabric_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "sample_clk", "period_ns": 18.084, "target_ns": 18.084}
  ],
  "reset": {"port": "fabric_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "sample_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "palette_ep_tb",
    "files": ["build/stepping/src/tb/palette_ep_tb.sv"],
    "inc": ["build/stepping/src/tb"],
    "data": ["build/stepping/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pattern",
      "+test=errors",
      "+test=window",
      "+test=fullscale",
      "+test=map",
      "+test=echo",
      "+test=reset_fabric",
      "+test=reset_sample",
      "+test=reset_both",
      "+test=registers",
      "+test=positions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/stepping/src/model/palette_ep_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/palette_ep_func.sdc", "constraints/palette_ep_shift.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
