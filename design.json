{
  "top": "palette_ep",
  "files": [
    "rtl/pe_sync.sv",
    "rtl/pe_reset_sync.sv",
    "rtl/pe_clock_gate.sv",
    "rtl/pe_sram_1p_512x64.sv",
    "rtl/pe_sram_1p_512x32.sv",
    "rtl/pe_sram_2p_512x32.sv",
    "rtl/pe_twiddle_rom.sv",
    "rtl/pe_ingest_sample.sv",
    "rtl/pe_pilot_fifo.sv",
    "rtl/pe_ingest_check.sv",
    "rtl/pe_taper.sv",
    "rtl/pe_history.sv",
    "rtl/pe_interpolator.sv",
    "rtl/pe_front.sv",
    "rtl/pe_butterfly.sv",
    "rtl/pe_transform.sv",
    "rtl/pe_corner_turn.sv",
    "rtl/pe_power.sv",
    "rtl/pe_map.sv",
    "rtl/pe_sequencer.sv",
    "rtl/pe_core.sv",
    "rtl/pe_tracker_lane.sv",
    "rtl/pe_echo_tracker.sv",
    "rtl/pe_echo_output.sv",
    "rtl/pe_echo.sv",
    "rtl/pe_host.sv",
    "rtl/palette_ep.sv"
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
    "files": ["tb/palette_ep_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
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
  "model": "model/palette_ep_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/palette_ep_func.sdc", "constraints/palette_ep_shift.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
