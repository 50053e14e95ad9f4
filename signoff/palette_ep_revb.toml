# Revision B: revision A's frozen logic placed and routed again with the strip cut off the north edge
include = "signoff/palette_ep_revb.power.toml"
design = "design.json"

[vars]
layout = "6_final"

[files]
synth = "build/flow/palette_ep/1_synth.v"
odb = "build/flow/palette_ep_revb/$layout.odb"
gds = "build/flow/palette_ep_revb/$layout.gds"

[frozen]
start = "build/flow/palette_ep/6_final.odb"
keep = ["logic", "pin_order"]
reason = "revision B is an ECO of revision A's signed-off netlist: macro and cell placement, clock trees and routing are redone in the smaller outline, so only the logic and the order of the pins on each edge are kept"

# Outline: the strip of 20 rows off the north edge
[[goal]]
figure = "strip_depth_um"
value = "1304.10 - die_height_um"
min = 75.59
max = 75.61

[[goal]]
figure = "die_width_um"
min = 1952.15
max = 1952.17

# Utilization by the specification's rule, with the cell area at the start of placement from revision B's floorplan
[[goal]]
figure = "utilization_rule_pct"
value = "100 * 636840 / (core_area_um2 - macro_area_um2 - 21231)"
min = 56
