# Palette-EP flow settings

# Views
set design palette_ep
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
set corner_views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
set func_sdc $::env(PROJECT_DIR)/constraints/palette_ep_func.sdc
set shift_sdc $::env(PROJECT_DIR)/constraints/palette_ep_shift.sdc

# Revision A, or B with its strip cut off the north edge
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
if {$revision ni {A B}} {
  error "settings: revision $revision is neither A nor B"
}

# Floorplan
# The outline was fixed at RTL freeze from the synthesized cell area (636,582 um2 with scan flops) by the
# 50% utilization rule at 3:2. The floorplan fails if the measured area would need a larger core.
set core_width 1942.56
set core_height 1296.54
set track_pitch_y 0.42
set utilization 0.50
set utilization_limit 0.51
set revision_b_utilization 0.56
# Revision B's strip as ceded at release 1.0. The outline then belongs to the neighbour and the pins to the
# chip, so the strip stays at 20 rows for as long as the utilization rule is met with it.
set revision_b_strip_rows 20
set core_aspect 1.5
set core_margin_x 4.80
set core_margin_y 3.78
set macro_halo 15.0
set keep_out 150.0

# Modules placed in band A, whose share of the synthesized cell area sets the band's depth
set band_a_modules {pe_ingest_sample pe_pilot_fifo pe_ingest_check pe_history pe_interpolator pe_taper
  pe_echo_output pe_map}

# The central channel carries about 350 nets on Metal2 and Metal4 (0.42 um pitch) at 75% track use.
set channel_nets 350
set channel_track_use 0.75

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_length 1.0
set pin_pitch_max 4.0

# Scan
set flop_cell sg13g2_dfrbpq_1
set scan_flop_cell sg13g2_sdfrbpq_1
set clock_gate_cell sg13g2_slgcp_1
set scan_gate_cell sg13g2_and2_1
set fabric_chains 7

# Power grid
set rail_width 0.44
set metal5_strap_width 2.2
set metal5_strap_pitch 37.8
set sram_strap_pitch 15.0
set top_strap_width 2.2
set top_strap_spacing 2.2
set top_strap_pitch 75.6

# Placement
set signal_layers Metal2-Metal5
# Revision B holds the same cells in less room, about 70% of the free rows once halos are counted
set place_density [dict get {A 0.62 B 0.74} $revision]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1
  sg13g2_sdfrbp_* sg13g2_dlh* sg13g2_dll*}

# Wire RC of the estimates, per um, from the correlation with run 14's extraction (run 15). The platform gives
# Metal5 the capacitance of a lone wire, while the long buses run on Metal5 at minimum pitch and extract at 2.6
# times that value. The slow corner sits at the median of the extracted spread, the fast one at its nominal
# median scaled by 0.88, so that hold is not made to look better.
set estimate_capacitance {
  slow {Metal2 0.220E-03 Metal3 0.230E-03 Metal4 0.190E-03 Metal5 0.250E-03}
  fast {Metal2 0.117E-03 Metal3 0.165E-03 Metal4 0.135E-03 Metal5 0.173E-03}
}
set estimate_resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 0.80E-03 Metal5 0.85E-03}
set estimate_signal_capacitance {slow 0.235E-03 fast 0.150E-03}
set estimate_signal_resistance 1.0E-03

# Timing repair moves. Unbuffer is left out, since it would take out the port, channel and clock buffers that the
# flow puts in on purpose.
set repair_moves "sizeup,swap,buffer"

# Worst setup slack allowed at placement, before the clock tree and timing repair
set fabric_setup_target -0.42
set sample_setup_target -0.90

# Spare groups: the centre of each 33.60 x 7.56 um block, with its clock, in the specification's order (Spare
# cells, release 1.2). Revision B's groups take the numbers of revision A's groups whose flops they keep.
set spare_reach 150.0
set spare_places {
  A {
    {68.64 1073.52 sample_clk} {198.24 1073.52} {457.44 1073.52} {716.64 1073.52} {976.32 1073.52}
    {1235.52 1073.52} {1494.72 1073.52} {1753.92 1073.52} {1883.52 1073.52}
    {68.64 907.20 sample_clk} {327.84 907.20} {587.04 907.20} {846.24 907.20} {1105.92 907.20} {1365.12 907.20}
    {1624.32 907.20} {1883.52 907.20}
    {226.08 1001.70 sample_clk} {340.32 960.12 sample_clk}
    {63.84 442.26} {185.28 442.26} {428.64 442.26} {672.00 442.26} {915.36 442.26} {1158.72 442.26}
    {1401.60 442.26} {1644.96 442.26} {1888.32 442.26}
    {63.84 268.38} {307.20 268.38} {550.56 268.38} {793.44 268.38} {1036.80 268.38} {1280.16 268.38}
    {1523.52 268.38} {1766.88 268.38} {1888.32 268.38}
    {859.68 415.80}
    {825.60 695.52} {873.60 695.52} {1030.56 578.34} {1047.36 812.70} {1072.32 676.62}
    {861.60 1224.72} {871.68 1122.66} {949.44 1160.46} {1011.36 1296.54} {1090.56 1247.40} {1113.60 1179.36}
    {1610.88 7.56} {1641.12 98.28} {1802.88 83.16} {1922.88 37.80}
    {25.92 158.76}
  }
  B {
    {111.84 982.80 sample_clk} {244.80 982.80} {510.72 982.80} {776.64 982.80} {1042.56 982.80}
    {1308.48 982.80} {1574.40 982.80} {1840.32 982.80}
    {111.84 884.52 sample_clk} {377.76 884.52} {643.68 884.52} {909.60 884.52} {1175.52 884.52} {1441.44 884.52}
    {1707.36 884.52} {1840.32 884.52}
    {88.32 967.68 sample_clk} {282.24 933.66 sample_clk} {1135.68 914.76}
    {59.04 412.02} {190.08 412.02} {452.16 412.02} {709.44 412.02} {976.32 412.02} {1237.92 412.02}
    {1500.00 412.02} {1762.08 412.02} {1893.12 412.02}
    {59.04 260.82} {321.12 260.82} {583.20 260.82} {845.28 260.82} {1106.88 260.82} {1368.96 260.82}
    {1631.04 260.82} {1893.12 260.82}
    {859.68 340.20} {1282.56 306.18}
    {880.32 612.36} {885.60 763.56} {1041.60 725.76} {1054.56 525.42} {1125.60 669.06}
    {909.60 1145.34} {909.60 1171.80} {921.60 1065.96} {1003.20 1134.00} {1089.60 1081.08} {1095.36 1164.24}
    {1598.88 75.60} {1677.12 185.22} {1737.12 7.56} {1869.12 83.16}
    {25.92 158.76}
  }
}
