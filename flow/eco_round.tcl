# Palette-EP ECO round

source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/eco_skew.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round $::env(ECO_ROUND)
set stage_start [clock seconds]
# A round that is run again after a crash takes other moves
set moves [expr {[info exists ::env(ECO_MOVES)] ? $::env(ECO_MOVES) : $repair_moves}]
open_stage $input $corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build_dir/${input}_$corner.spef
}

source $::env(PROJECT_DIR)/flow/eco_routing.tcl

proc step {name} {
  global stage_start round
  puts "eco: round $round, $name at [expr {[clock seconds] - $stage_start}] s"
}

# Note every cell with its location, master and nets
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set record [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
  }
  return $record
}

# Estimate the nets that the repair changes from the placement. The kept nets keep their extracted values.
est::set_parasitics_src placement
set guides [saved_guides]
remove_fillers
set before [cell_record]

# Trim the register skew by sizing leaves, on the extracted wires, ahead of every other edit
set trimmed [trim_clock_skew $eco_skew_clock $eco_skew_target $clock_sink_sizes $eco_clock_sink_slew $eco_skew_passes {
  foreach corner $corners {
    read_spef -corner $corner $build_dir/${input}_$corner.spef
  }
}]
puts "eco: $trimmed clock leaves and leaf drivers resized for the register skew"

# Buffer each sink pin that still breaks the antenna rule in the round's input, after the diode rounds of the
# routing stage or of the round before. In run 55's revision B the diodes of two such pins, an SRAM data input
# behind its keep-out and a flop input in a full region, found room only 45 and 90 um away and were joined to the
# net above the layer that breaks the rule, so each further round added a diode that did not count. A buffer at the
# pin takes the long wire on its input, whose gate area is 3.2 times that of either pin, and leaves the pin a stub.
set antenna_buffers 0
foreach name [antenna_violating_pins $build_dir/reports/${output}_antennas_input.rpt] {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    error "eco: antenna report names no pin in $name"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "eco: antenna report names $name, which the database does not hold"
  }
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  insert_buffer -buffer_cell $eco_antenna_buffer -load_pins [get_pins $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name antenna_${round}_buffer_$antenna_buffers -net_name antenna_${round}_net_$antenna_buffers
  puts "eco: $name buffered for the antenna rule"
  incr antenna_buffers
}
puts "eco: $antenna_buffers sink pins buffered for the antenna rule"

# Repair the functional mode
repair_clock_slew $eco_clock_sink_slew $clock_sink_sizes {} $eco_clock_sink_radius $eco_clock_sink_buffer \
  clock_slew_$round

# Buffer each SRAM clock pin whose slew is over its Liberty limit, at the pin. The tree stage puts a one-stage
# SRAM clock buffer at its driver, so that the whole wire to the pin hangs on it (run 16, map bank 1, 0.73 ns).
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set macro_clock_buffers 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || ![get_property [get_pins $inst_name/$pin_name] is_clock]} {
    continue
  }
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  insert_buffer -buffer_cell $eco_clock_sink_buffer -load_pins [get_pins $inst_name/$pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name macro_clock_${round}_buffer_$macro_clock_buffers -net_name macro_clock_${round}_net_$macro_clock_buffers
  incr macro_clock_buffers
}
puts "eco: $macro_clock_buffers SRAM clock pins buffered"

# Split each clock net over the fanout limit. The tree builder gave one root of revision B's run 17 32 branch
# buffers, since the Liberty limit does not bind it.
split_fanout CLOCK $clock_root_buffer clock_split_${round}_buffer_ clock_split_${round}_net_
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
read_constraints $shift_sdc
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
read_constraints $func_sdc
step "functional and shift nets repaired"

# Route globally, then repair setup and hold in both modes. repair_timing starts the global router's incremental
# mode: on a database that the session had not routed, its callback crashed OpenROAD at the first resize (SIGSEGV
# in addDirtyNet from dbInst::swapMaster; revision A's second round of run 62, revision B's of runs 59 and 60), and
# after it repair_design stops (RSZ-0074, a net with no complete global route), so both repair_design runs come
# first.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
step "global route for the timing repair"
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence $moves -max_passes 50
step "functional setup repaired"
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints $shift_sdc
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints $func_sdc
step "hold repaired"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets of every new, resized or moved cell, of removed cells and of reconnected pins
set after [cell_record]
set touched [dict create]
dict for {name record} $after {
  lassign $record location master nets
  if {![dict exists $before $name]} {
    foreach net_name [dict values $nets] {
      dict set touched $net_name 1
    }
    continue
  }
  lassign [dict get $before $name] old_location old_master old_nets
  if {$location ne $old_location || $master ne $old_master} {
    foreach net_name [concat [dict values $nets] [dict values $old_nets]] {
      dict set touched $net_name 1
    }
    continue
  }
  foreach {pin net_name} [concat $nets $old_nets] {
    if {![dict exists $nets $pin] || ![dict exists $old_nets $pin]
        || [dict get $nets $pin] ne [dict get $old_nets $pin]} {
      foreach pin_nets [list $nets $old_nets] {
        if {[dict exists $pin_nets $pin]} {
          dict set touched [dict get $pin_nets $pin] 1
        }
      }
    }
  }
}
dict for {name record} $before {
  if {![dict exists $after $name]} {
    foreach net_name [dict values [lindex $record 2]] {
      dict set touched $net_name 1
    }
  }
}
puts "eco: round $round changed [dict size $touched] nets"

# Route the upper tree's rule nets from scratch, under their double rule, in every round. With their wires kept,
# the detailed router rerouted them although none of their cells had changed, and left some of them open.
set rule_nets_routed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] 1
    incr rule_nets_routed
  }
}
puts "eco: $rule_nets_routed unchanged upper tree nets routed from scratch"

# Drop the wires of the changed nets
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route globally for the guides of the changed nets, and give every other net its guides back, so that the kept
# wires stay inside their own guides
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
restore_guides $guides $touched
step "global route updated"

# Route the changed nets in a few passes, since later passes only grind on markers that the first route left
set route_options [list -output_drc $build_dir/reports/${output}_route_drc.rpt -droute_end_iter $eco_route_iterations \
  -verbose 1]
detailed_route {*}$route_options
step "detailed route"

# Repair antennas and route the diodes. The diodes' global route marks guides congested, which stops the detailed
# router (DRT-0352) although the first route took the same guides, so the marks are cleared.
for {set antenna_round 0} {$antenna_round < $antenna_rounds && [check_antennas]} {incr antenna_round} {
  puts "eco: antenna repair round [expr {$antenna_round + 1}]"
  repair_antennas -ratio_margin $antenna_margin
  global_connect
  restore_guides [saved_guides] {}
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/${output}_antennas.rpt

# Fill again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check that every port still sits on the net of its own name, which the written netlist needs
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    error "eco: port [$bterm getName] is not on the net of its name"
  }
}
save_stage $output
write_def $build_dir/$output.def
step "saved"
