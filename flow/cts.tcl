# Palette-EP clock trees

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 5_3_detail_place $corners
set block [ord::get_db_block]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Take the SRAM clock pins off their nets, so that the tree builder leaves them out
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend sram_clocks $inst [list $iterm [$iterm getNet] [get_name [get_property $pin clocks]]]
    $iterm disconnect
  }
}
puts "cts: [dict size $sram_clocks] SRAMs taken off the tree"

# Buffer the nets across the macro rows in the channel before the trees exist, so that the tree builder balances
# the clock branches through the channel and the repairs below size the drivers of the long signal nets
buffer_channel_crossings channel 1
global_connect
detailed_placement
estimate_parasitics -placement
buffer_sram_outputs
detailed_placement
estimate_parasitics -placement

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_enable -balance_levels -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find every buffer output below a clock net, without passing a clock gate
proc tree_drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found $output {*}[tree_drivers [$output getNet]]
      }
    }
  }
  return $found
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Measure the mean latency of the registers along an SRAM's pin edge
proc edge_register_latency {inst clock} {
  global sram_edge_depth
  set box [$inst getBBox]
  set pins_south [expr {[$inst getOrient] in {R0 MY}}]
  set edge_y [expr {$pins_south ? [$box yMin] : [$box yMax]}]
  set latencies {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$register getMaster] isBlock] || [get_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    lassign [$register getLocation] x y
    if {$x < [$box xMin] || $x > [$box xMax] || abs($y - $edge_y) > [um $sram_edge_depth]} {
      continue
    }
    lappend latencies [late_arrival $pin]
  }
  if {[llength $latencies] == 0} {
    error "cts: no register lies along the pin edge of [$inst getName]"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Hang each SRAM on the point of its own clock net whose arrival, with a buffer every reach, best meets the target
set sram_index 0
set sram_buffers {}
dict for {inst pins} $sram_clocks {
  lassign [lindex $pins 0] first_pin root_net clock
  set target [expr {[edge_register_latency $inst $clock] - $sram_clock_lead}]
  lassign [$first_pin getAvgXY] found pin_x pin_y

  set candidates [tree_drivers $root_net]
  if {[$root_net getFirstOutput] ne "NULL"} {
    set candidates [linsert $candidates 0 [$root_net getFirstOutput]]
  }
  set choice {}
  foreach driver $candidates {
    if {[$driver getInst] in $sram_buffers} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set stages [expr {max(1, int(ceil($distance / double([um $sram_buffer_reach]))))}]
    set arrival [late_arrival [iterm_pin $driver]]
    set miss [expr {abs($arrival + $stages * $sram_buffer_delay - $target)}]
    if {$choice eq "" || $miss < [lindex $choice 0]} {
      set choice [list $miss $driver $stages $arrival]
    }
  }
  lassign $choice miss driver stages arrival

  # Chain the buffers from the driver toward the pins
  lassign [$driver getAvgXY] found x y
  set net [$driver getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$sram_index]
    lappend sram_buffers $buffer
    set output [odb::dbNet_create $block sram_clock_$sram_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set fraction [expr {double($stage) / $stages}]
    $buffer setLocation [expr {int($x + $fraction * ($pin_x - $x))}] [expr {int($y + $fraction * ($pin_y - $y))}]
    $buffer setPlacementStatus PLACED
    set net $output
    incr sram_index
  }
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  puts [format "cts: %s on %s (%.3f ns) through %d buffers, target %.3f ns" [$inst getName] \
    [[$driver getNet] getName] $arrival $stages $target]
}
global_connect

# Legalize the tree, then buffer the clock sinks left on long wires
detailed_placement
estimate_parasitics -placement
repair_clock_sinks $clock_sink_slew $clock_cluster_diameter $clock_sink_buffer clock_sink
detailed_placement

# Report the SRAM lead at the slow corner
estimate_parasitics -placement
dict for {inst pins} $sram_clocks {
  set registers [edge_register_latency $inst [lindex $pins 0 2]]
  foreach entry $pins {
    set pin [iterm_pin [lindex $entry 0]]
    set arrival [late_arrival $pin]
    puts [format "cts: %s at %.3f ns, registers along its edge at %.3f ns, lead %.3f ns" \
      [get_full_name $pin] $arrival $registers [expr {$registers - $arrival}]]
  }
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# Repair setup, then hold with margin at the fast corner
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -skip_last_gasp -sequence $repair_moves -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_connect
detailed_placement
check_placement -verbose
save_stage 6_1_cts

# Report timing at both corners
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_1_hold.rpt
report_design_area
