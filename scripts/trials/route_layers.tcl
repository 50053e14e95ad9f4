# Trial, not part of the flow: route a revision's 6_2_shift_hold globally as the global route stage does, with
# or without the global router's Metal4 to Metal5 layer range for clock nets (TRIAL_CLOCK_LAYERS=1), and
# give fabric_clk's register insertion on the estimate and the worst slacks. Run it in a copy of a build
# folder with the project's environment, as a stage runs:
#   cd TRIAL_DIR && REVISION=A PROJECT_DIR=/path/to/project BUILD_DIR=$PWD TRIAL_CLOCK_LAYERS=1 \
#     openroad -exit -no_init -threads 3 /path/to/project/scripts/trials/route_layers.tcl
source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
open_stage 6_2_shift_hold slow
set block [ord::get_db_block]
buffer_channel_crossings route_channel 0
global_connect
detailed_placement
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(TRIAL_CLOCK_LAYERS)] && $::env(TRIAL_CLOCK_LAYERS)} {
  set_routing_layers -signal $signal_layers -clock Metal4-Metal5
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
estimate_parasitics -global_routing
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_name [get_property $pin clocks]] ne "fabric_clk"} {
    continue
  }
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set min [tcl::mathfunc::min {*}$arrivals]
set max [tcl::mathfunc::max {*}$arrivals]
puts [format "route_layers: fabric_clk %d registers, mean %.3f, min %.3f, max %.3f, skew %.3f ns" \
  [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $min $max [expr {$max - $min}]]
report_wns
report_tns
report_worst_slack -min
