# Palette-EP hold repair in scan shift

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
open_stage 6_1_cts $corners $shift_sdc
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair the nets that only scan shift drives, then hold on the chains, whose flops abut with no logic
# between them
report_worst_slack -min
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_connect
detailed_placement
check_placement -verbose
save_stage 6_2_shift_hold

# Report shift timing at both corners
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_2_shift_hold.rpt
report_design_area
