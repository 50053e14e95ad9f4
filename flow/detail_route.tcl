# Palette-EP detailed route

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
open_stage 6_3_global_route $corners
set_dont_use $dont_use_cells
set route_options [list -output_drc $build_dir/reports/6_4_route_drc.rpt -droute_end_iter $route_end_iteration \
  -verbose 1]

# Route
detailed_route {*}$route_options

# Repair antennas and route the diodes, a few rounds at most
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  puts "detail_route: antenna repair round [expr {$round + 1}]"
  repair_antennas -ratio_margin $antenna_margin
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/6_4_antennas.rpt
save_stage 6_4_detail_route
