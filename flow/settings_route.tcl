# Palette-EP settings from the clock tree on

# Clock trees
# The Liberty fanout limit of 8 binds clock nets too, so clusters hold 8 sinks at most.
set corners {slow fast}
# Clock nets that the ECO splits over the fanout limit get the largest buffer
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 150
set sram_clock_buffer sg13g2_buf_8
# The two-port SRAMs' write pins want 0.93 ns of hold at the slow corner, so a lead of 0.8 ns left hold buffers on
# every input of the transform and history banks (area account of run 14)
set sram_clock_lead 1.0
set sram_buffer_reach 500
set sram_edge_depth 60

# Clock pins slower than this at the slow corner get a larger leaf, a size a pass, and a buffer of their own where
# the largest is not enough, which keeps them within 150 ps at typical
set clock_sink_slew 0.18
set clock_sink_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_sink_buffer sg13g2_buf_4
# Stages above a full leaf input net that the sink repair may copy to keep a far group's stage count
set clock_sink_copy_levels 2
# A copied stage is sized down while its group arrives more than this ahead of the registers beside its original
set clock_sink_match_margin 0.02
# The tree stage sizes fabric_clk leaves and regional levels down where the smaller cell keeps the slew at its
# loads under this limit at the slow corner on the placement estimate, and its delay within this quantile of the
# level's delays with the larger cell (specification, Power recovery, release 2.0)
set tree_leaf_small sg13g2_buf_2
set tree_region_small sg13g2_buf_4
set tree_size_slew 0.15
set tree_size_quantile 0.75
set hold_margin 0.12
set hold_buffer_percent 10

# Routing
# Metal2 is crowded by pin access, so global route leaves most of its capacity to the detailed router.
# Metal3 keeps 0.3, since band B just east of the channel runs out of it at 0.5.
# Revision B's bands are 15% shallower with the same east-west wiring, and its first global routes overflowed on
# the horizontal layers (Metal3 309, Metal5 411) while Metal4 stayed a quarter used, so it gets more of Metal3
# and Metal5.
set route_adjustments [dict get {
  A {Metal2 0.65 Metal3 0.3 Metal4 0.1 Metal5 0.1}
  B {Metal2 0.65 Metal3 0.15 Metal4 0.1 Metal5 0.05}
} $revision]
# The global router keeps clock nets that drive no register (the upper fabric_clk tree, the spines and the branch
# and regional levels) on Metal4 and Metal5, where the upper tree's double rule applies and the resistance is
# lowest; the leaf nets to the registers stay on the signal layers (specification, Clock tree plan, release 1.1.1)
set clock_route_layers Metal4-Metal5
set channel_buffer sg13g2_buf_8
set channel_clock_buffer sg13g2_buf_16
set route_congestion_iterations 10
set route_overflow_limit 500

# Repair at global route with margins, which detailed routing's detours and extraction use up
set route_slew_margin 20
set route_cap_margin 20
set route_setup_margin 0.2
set max_fanout 8
set fanout_buffer sg13g2_buf_4
set antenna_margin 30
set antenna_rounds 3
# The diode put beside each SRAM input before the last global route
set sram_diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64

# Extraction as in sign-off, whose capacitance spreads 12% either side of the nominal rules
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}

# The chip's TopMetal2 pairs, whose crossings with the TopMetal1 straps feed the grid
set chip_strap_pitch 150.0
set chip_pair_offset 10.0

# Timing ECO on extracted parasitics, in rounds until the extracted result stops improving
set eco_rounds 3
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_route_iterations 8
# The moves of a round run again after its session crashed: no pin swap, which crashed run 17's second round
set eco_retry_moves "sizeup,buffer"

# Register clock pins slower than this at the slow corner get a buffer for each group within the radius, which
# keeps them under sign-off's 150 ps at typical
set eco_clock_sink_slew 0.15
set eco_clock_sink_radius 100
set eco_clock_sink_buffer sg13g2_buf_8

# SRAM outputs whose loads lie farther off get a buffer at the pin, since the pins take 64 fF at most
set sram_output_reach 60
set sram_output_buffer sg13g2_buf_4
