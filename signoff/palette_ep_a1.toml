# Stepping A1: revision A's 1.2 layout with the release 1.3 interrupt change in spare cells and metal
include = "signoff/palette_ep.power.toml"
design = "eco/stepping.json"

[vars]
layout = "6_final"

[files]
synth = "build/flow/palette_ep_stepping/1_synth.v"
odb = "build/flow/palette_ep_a1/$layout.odb"
gds = "build/flow/palette_ep_a1/$layout.gds"

# The base layers, the pins, the outline and the layers above Metal5 stay as revision A's release 1.2 masks
[frozen]
start = "build/flow/palette_ep/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: the new logic takes spare cells that are already placed, and only Metal1 to Metal5 and Via1 to Via4 may change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets that the patch touches (39 on run 34) and the neighbours that the detailed router moves with them
[[goal]]
figure = "nets_rerouted"
max = 100
