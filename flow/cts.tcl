# Palette-EP clock trees: the planned fabric_clk tree (specification, Clock tree plan, release 1.1)

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 5_3_detail_place $corners
set block [ord::get_db_block]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Build the fabric_clk tree of the plan, with the SRAM chains and the channel buffers, and the sample_clk tree
source $::env(PROJECT_DIR)/flow/fabric_tree.tcl

# Legalize the trees
detailed_placement

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# Report the fabric_clk tree and its SRAM lead at the slow corner
report_fabric_tree cts

# Repair setup, then hold with margin at the fast corner
# Repair the scan enables too, which the channel buffers can leave on a port buffer driving a net across the die
with_scan_enables_free {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
}
repair_timing -setup -skip_last_gasp -sequence $repair_moves -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_connect
detailed_placement
check_placement -verbose
save_stage 6_1_cts

# Report timing at both corners
estimate_parasitics -placement
report_clock_skew
foreach clock {fabric_clk sample_clk} {
  report_clock_insertion cts $clock
}
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_1_hold.rpt
report_design_area
