# Stepping A1: revision A with the release 1.3 interrupt change in metal
include = "signoff/palette_ep.power.toml"
design = "eco/stepping.json"

[vars]
layout = "6_final"

[files]
synth = "build/flow/palette_ep_a1/1_synth.v"
odb = "build/flow/palette_ep_a1/$layout.odb"
gds = "build/flow/palette_ep_a1/$layout.gds"
