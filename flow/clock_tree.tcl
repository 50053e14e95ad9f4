# Palette-EP fabric_clk tree trial

source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/clock_tree_procs.tcl

# Report another database's tree only
if {[info exists ::env(TREE_REPORT_DB)]} {
  puts "clock_tree: reporting $::env(TREE_REPORT_DB)"
  read_db $::env(TREE_REPORT_DB)
  read_timing_views $corners
  set ::clock_tree_built 1
  read_constraints $func_sdc
  source $platform_dir/setRC.tcl
  set_estimate_rc $corners
  estimate_parasitics -placement
  report_fabric_tree reference
  report_slack reference
  exit
}

open_stage 5_3_detail_place $corners
set block [ord::get_db_block]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Build the tree
source $::env(PROJECT_DIR)/flow/fabric_tree.tcl

# Legalize the tree
detailed_placement
check_placement -verbose
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
save_stage 6_1_tree

# Report the tree and the timing at the slow corner
report_fabric_tree trial
report_slack trial
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_1_tree_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_1_tree_hold.rpt
report_clock_skew
