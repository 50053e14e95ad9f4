# Palette-EP limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 18.084
uncertainty_ns = [0.05, 0.54]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["fabric_clk", "sample_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.54]

# Port budgets by interface
[[timing.port]]
name = ["carrier_*"]
modes = ["func", "shift"]
input_ns = [0.0, 7.2]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["echo_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Last pilot of a symbol to the last word of its report
[[goal]]
figure = "bench_latency_cycles"
max = 7999

# Outline fixed at RTL freeze: die 1,952.16 x 1,304.10 um (core 1,942.56 x 1,296.54 um at 50% utilization, 3:2).
# Revision B cedes a strip off the north edge, so a ceiling holds for both revisions.
[[goal]]
figure = "die_area_um2"
max = 2545900
