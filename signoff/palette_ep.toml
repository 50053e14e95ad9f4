include = "signoff/palette_ep.limits.toml"
design = "design.json"

[files]
synth = "build/flow/palette_ep/1_synth.v"
odb = "build/flow/palette_ep/6_final.odb"
gds = "build/flow/palette_ep/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/palette_ep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palette_ep_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains, their port gates and the clock-gate test enables are stitched after placement"
