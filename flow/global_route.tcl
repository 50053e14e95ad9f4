# Palette-EP global route

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
open_stage 6_2_shift_hold $corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer the nets across the macro rows in the channel. Global route does not find the channel from the far
# ends of the bands and takes such nets over the SRAMs, where Metal4 is all supply pins and every wire shorts.
set strip_low [um 100000]
set strip_high 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match *u_corner_bank* $name]} {
    set strip_low [expr {min($strip_low, [$box yMin])}]
  }
  if {[string match *u_map_bank* $name]} {
    set strip_high [expr {max($strip_high, [$box yMax])}]
  }
  if {[string match *u_corner_bank1* $name]} {
    set channel_low [$box xMax]
  }
  if {[string match *u_corner_bank2* $name]} {
    set channel_high [$box xMin]
  }
}
proc band_of {y} {
  global strip_low strip_high
  if {$y > $strip_high} {
    return A
  }
  if {$y < $strip_low} {
    return B
  }
  return ""
}
set channel_x [expr {($channel_low + $channel_high) / 2}]
set channel_master [[ord::get_db] findMaster $channel_buffer]
set channel_clock_master [[ord::get_db] findMaster $channel_clock_buffer]
set channel_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }

  # Collect the pins with their bands
  set driver ""
  set loads {}
  set x_values {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend x_values $x
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm [band_of $y]]
    } else {
      lappend loads [list $iterm [band_of $y]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend x_values $x
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $bterm [band_of $y]]
    } else {
      lappend loads [list $bterm [band_of $y]]
    }
  }
  if {$driver eq "" || [lindex $driver 1] eq ""} {
    continue
  }
  if {[tcl::mathfunc::min {*}$x_values] < $channel_high && [tcl::mathfunc::max {*}$x_values] > $channel_low} {
    continue
  }
  set far {}
  foreach load $loads {
    if {[lindex $load 1] ni [list "" [lindex $driver 1]]} {
      lappend far [lindex $load 0]
    }
  }
  if {[llength $far] == 0} {
    continue
  }

  # Drive the far pins from a buffer in the channel. A clock branch gets a stronger one, and an output port
  # keeps its own net, so the driver and the near pins move to the buffer's input instead.
  set port_far 0
  foreach term $far {
    if {[$term getObjectType] eq "dbBTerm"} {
      set port_far 1
    }
  }
  if {$port_far && [[lindex $driver 0] getObjectType] eq "dbBTerm"} {
    continue
  }
  set master [expr {[$net getSigType] eq "CLOCK" ? $channel_clock_master : $channel_master}]
  set buffer [odb::dbInst_create $block $master channel_buffer_$channel_count]
  set other [odb::dbNet_create $block channel_net_$channel_count]
  $other setSigType [$net getSigType]
  if {$port_far} {
    [$buffer findITerm A] connect $other
    [$buffer findITerm X] connect $net
    set moved [list [lindex $driver 0]]
    foreach load $loads {
      if {[lindex $load 0] ni $far} {
        lappend moved [lindex $load 0]
      }
    }
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $other
    set moved $far
  }
  foreach term $moved {
    $term disconnect
    $term connect $other
  }
  $buffer setLocation [expr {int($channel_x)}] [expr {$strip_low + ($channel_count % 90) * [um 4.2]}]
  $buffer setPlacementStatus PLACED
  incr channel_count
}
puts "global_route: $channel_count nets buffered in the channel"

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
repair_clock_sinks
detailed_placement
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
split_fanout
# Leave out the unbuffer move, which could take the channel buffers out again. Marked dont_touch, they would
# lose their supply connections and stop the repair (RSZ-3006).
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -sequence "sizeup,swap,buffer" -max_passes 100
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
split_fanout
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -sequence "sizeup,swap,buffer" -max_passes 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Repair shift hold on the same parasitics, since the chains cross clock-gate branches whose skew the route moves
read_constraints $shift_sdc
estimate_parasitics -global_routing
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints $func_sdc
detailed_placement

# Route the repaired design
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $congestion_report \
  -allow_congestion
global_connect
check_placement -verbose
save_stage 6_3_global_route

# Report timing at both corners
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_3_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_3_hold.rpt
report_design_area
