# Shared settings and the feed points of the grid, through the generated file
include = "signoff/palette_ep.power.toml"
design = "design.json"

# The routed database to judge: 6_final after the timing ECO, or 6_5_fill before it (-D layout=6_5_fill)
[vars]
layout = "6_final"

[files]
synth = "build/flow/palette_ep/1_synth.v"
odb = "build/flow/palette_ep/$layout.odb"
gds = "build/flow/palette_ep/$layout.gds"
