# Palette-EP global route

source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/clock_tree_procs.tcl
set ::clock_tree_built 1
open_stage 6_2_shift_hold $corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]

# Buffer the nets that the repairs since the tree have taken across the macro rows
buffer_channel_crossings route_channel 0
global_connect
detailed_placement

# Derate the lower layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the result when it overflows so that the map shows where
set congestion_report $build_dir/reports/6_3_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $congestion_report -allow_congestion -verbose

# Draw the congestion of the central channel
set core [$block getCoreArea]
set channel_x [expr {([$core xMin] + [$core xMax]) / 2}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area [list [ord::dbu_to_microns [expr {$channel_x - [um 400]}]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [expr {$channel_x + [um 400]}]] [ord::dbu_to_microns [$core yMax]]] \
  -width 1200 $build_dir/reports/6_3_congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

# Count the overflow apart in tiles that the SRAMs leave with no capacity, where only nets across a macro
# can land. The detailed route stage stops on any such net, so only the rest is judged here.
set blocked 0
set short 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach {match capacity overflow} [regexp -all -inline {capacity:(\d+) usage:\d+ overflow:(\d+)} [read $report]] {
    if {$capacity == 0} {
      incr blocked $overflow
    } else {
      incr short $overflow
    }
  }
  close $report
}
puts "global_route: overflow $short in tiles with capacity, $blocked in tiles with none"
if {$short > $route_overflow_limit} {
  save_stage 6_3_global_route_overflow
  error "global_route: overflow remains, see $congestion_report and reports/6_3_congestion.png"
}

# Repair with global-route parasitics
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
# Legalize once before the repairs, which place their buffers through the detailed placer and crash
# (SIGFPE in pointOffMacro) while it holds no grid
detailed_placement
estimate_parasitics -global_routing
repair_clock_nets
# Estimate from the placement ahead of each global-route estimate. After a second pass of sizing, the global-route
# estimate alone left the parasitics inconsistent (EST-0104) in revision B's first build with spares.
# The same holds after the sink repair's own edits, once it has added cells: run 47, a trial on revision B whose
# 18 new leaves were all made by odb with no insert_buffer ahead of them, stopped there on EST-0104.
set sink_buffers [repair_clock_slew $clock_sink_slew $clock_sink_sizes \
  {estimate_parasitics -placement; estimate_parasitics -global_routing} \
  $clock_cluster_diameter $clock_sink_buffer clock_sink]
detailed_placement
if {$sink_buffers > 0} {
  estimate_parasitics -placement
}
estimate_parasitics -global_routing
with_scan_enables_free {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
}
split_fanout SIGNAL $fanout_buffer fanout_split_ fanout_split_net_
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -sequence $repair_moves -max_passes 100
detailed_placement

# Route again from scratch and repair a second time, because the new buffers move the routes of the long nets.
# The incremental route kept ripping up nets around the SRAM pin tiles and did not finish in 13 minutes, while a
# fresh route takes two. Hold comes only in this round, since repair_design stops (RSZ-0074) after a hold repair.
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $congestion_report \
  -allow_congestion
estimate_parasitics -global_routing
report_tns
report_wns
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
split_fanout SIGNAL $fanout_buffer fanout_split_ fanout_split_net_
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -sequence $repair_moves -max_passes 100

# Repair the shift mode's nets on the same parasitics. The nets from the chain ends to the scan_out ports are
# constant in the functional mode, so only this repair sees them.
read_constraints $shift_sdc
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# Repair hold in both modes. The chains cross clock-gate branches whose skew the route moves.
read_constraints $func_sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints $shift_sdc
estimate_parasitics -global_routing
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints $func_sdc

# Give each SRAM input its diode, after the repairs so that none of them splits a pin from its diode
place_sram_diodes [um $macro_halo]
global_connect
detailed_placement
report_sram_diodes

# Route the repaired design
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $congestion_report \
  -allow_congestion
global_connect
check_placement -verbose
save_stage 6_3_global_route

# Report the clock insertion and timing at both corners
estimate_parasitics -global_routing
foreach clock {fabric_clk sample_clk} {
  report_clock_insertion global_route $clock
}
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_3_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_3_hold.rpt
report_design_area
