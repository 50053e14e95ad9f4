# Palette-EP timing ECO on the routed design

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1

# Extract a database and write its parasitics for each corner
if {[info exists ::env(ECO_EXTRACT)]} {
  set name $::env(ECO_EXTRACT)
  read_db $build_dir/$name.odb
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$name.spef
  set spef_file [open $build_dir/$name.spef]
  set spef_text [read $spef_file]
  close $spef_file
  dict for {corner scale} $capacitance_scale {
    set scaled [open $build_dir/${name}_$corner.spef w]
    puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef_text]
    close $scaled
  }
  exit
}

set stage_start [clock seconds]
open_stage 6_5_fill $corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc step {name} {
  global stage_start
  puts "eco: $name at [expr {[clock seconds] - $stage_start}] s"
}

proc report_eco_timing {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach corner {slow fast} {
    puts "eco: worst slack by group at the $corner corner"
    report_checks -scenes $corner -path_delay min_max -format slack_only
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format slack_only
}

# Keep the guides of the first route, which the kept wires follow
set guides [dict create]
foreach net [$block getNets] {
  set kept {}
  foreach guide [$net getGuides] {
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] \
      [$guide isConnectedToTerm]]
  }
  dict set guides [$net getName] $kept
}

# Extract in a session of its own, and scale the capacitance for each corner. Extraction reorders the wires of the
# database in memory, and the detailed router then reads many of them as diagonal segments (DRT-1010) or as
# violations.
exec env ECO_EXTRACT=6_5_fill [info nameofexecutable] -exit -no_init -threads [ord::thread_count] [info script] \
  >@ stdout 2>@ stderr
foreach corner [dict keys $capacitance_scale] {
  read_spef -corner $corner $build_dir/6_5_fill_$corner.spef
}

# Estimate the nets that the repair changes from the placement, instead of keeping their stale extracted values
est::set_parasitics_src placement
step "extracted"
puts "eco: functional mode before repair"
report_eco_timing

# Note every cell and its nets, to find what the repair changes
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

# Buffer the register clock pins that see a slow edge at the end of a long leaf. Sign-off holds them to 150 ps at
# typical, and the slow corner is held to that figure here to leave margin for routing. Macro clock pins are left
# alone, since their lead over the registers is set by the tree.
set clock_slew_limit 0.150
set clock_slew_buffer sg13g2_buf_8
set clock_group_radius [um 100]
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock] && [get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_buffers 0
dict for {net pins} $slow_pins {

  # Group the pins that lie close together, one buffer at the centre of each group
  set groups {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) < $clock_group_radius} {
        lset groups $index 2 [concat $members [list $pin]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach pin $members {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      incr sum_x $pin_x
      incr sum_y $pin_y
    }
    set count [llength $members]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    puts "eco: clock net $net, buffer for $count register clock pins at $location"
    insert_buffer -net $net -load_pins $members -buffer_cell $clock_slew_buffer -location $location \
      -buffer_name clock_slew_buffer_$clock_buffers -net_name clock_slew_net_$clock_buffers
    incr clock_buffers
  }
}
step "clock leaves buffered"

# Put a buffer between every output port and the logic that drives it. Sign-off wants one at each port, and the
# repairs left some scan_out ports on their AND gates. The driver moves to a new net, so the port keeps its own.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_cell [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_tie* $driver_cell] || [get_property [lindex [get_lib_cells $driver_cell] 0] is_buffer]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$port_buffers]
  set inside [odb::dbNet_create $block port_driver_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect $inside
  [$buffer findITerm X] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "eco: $port_buffers output ports buffered"

# Buffer each SRAM output at its pin when its loads lie far off. The pins take 64 fF at most, which the long nets
# to the read registers of run 14 broke after routing.
set sram_output_reach 60
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set reach 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$reach <= [um $sram_output_reach]} {
      continue
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name sram_output_buffer_$sram_buffers -net_name sram_output_net_$sram_buffers
    incr sram_buffers
  }
}
puts "eco: $sram_buffers SRAM outputs buffered at their pins"

# Repair slew, capacitance and fanout with margin for the wire that detailed routing adds. The changed nets of
# run 14 came out up to 11% over the limit after the route, so capacitance keeps 40%.
repair_design -slew_margin 20 -cap_margin 40
step "design repaired"

# Repair setup and recovery, then hold. The changed nets are estimated from the placement, and in run 14 the
# routed paths came out 0.45 ns worse than the estimate, so setup keeps half a nanosecond.
set eco_setup_margin 0.5
# Leave out the unbuffer move, which could take out the channel buffers that keep nets off the SRAMs
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence "sizeup,swap,buffer" -max_passes 50
step "setup repaired"
set eco_hold_margin 0.1
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
step "hold repaired"
puts "eco: functional mode after repair, before routing"
report_eco_timing

# Repair hold in scan shift. Reading its constraints over those of the functional mode gives the same slacks as a
# session of its own, because every clock, case value, derate and port delay is set again.
read_constraints $shift_sdc
puts "eco: shift mode before repair"
report_eco_timing
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
step "shift hold repaired"
puts "eco: shift mode after repair, before routing"
report_eco_timing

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
step "legalized"

# Collect the nets of every new, resized or moved cell, those of removed cells and those of reconnected pins
set touched [dict create]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  if {![dict exists $before $name]} {
    foreach net_name [dict values $nets] {
      dict set touched $net_name 1
    }
    continue
  }
  lassign [dict get $before $name] location master old_nets
  if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
    set changed [dict create]
    dict for {pin net_name} $nets {
      if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net_name} {
        dict set changed $pin 1
      }
    }
    dict for {pin net_name} $old_nets {
      if {![dict exists $nets $pin] || [dict get $nets $pin] ne $net_name} {
        dict set changed $pin 1
      }
    }
  } else {
    set changed [dict merge $nets $old_nets]
  }
  foreach pin [dict keys $changed] {
    foreach pin_nets [list $nets $old_nets] {
      if {[dict exists $pin_nets $pin]} {
        dict set touched [dict get $pin_nets $pin] 1
      }
    }
  }
}
dict for {name record} $before {
  if {![dict exists $present $name]} {
    foreach net_name [dict values [lindex $record 2]] {
      dict set touched $net_name 1
    }
  }
}
set changed_nets [dict size $touched]
puts "eco: $changed_nets nets changed"

# Drop the wires of these nets
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route globally for the guides of the changed nets, and give every other net its guides of the first route back,
# so that the kept wires stay inside their own guides
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
dict for {name kept} $guides {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    continue
  }
  $net clearGuides
  foreach entry $kept {
    lassign $entry layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}
step "global route updated"

# Stop the detailed router after a few passes. The changed nets are clean by then, and later passes only grind on
# markers that the first route left.
set eco_route_iterations 8
set route_options [list -output_drc $build_dir/reports/6_final_route_drc.rpt -droute_end_iter $eco_route_iterations \
  -verbose 1]
detailed_route {*}$route_options
step "detailed route"

# Repair antennas and route the diodes
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  puts "eco: antenna repair round [expr {$round + 1}]"
  repair_antennas -ratio_margin $antenna_margin
  global_connect

  # Clear the congestion marks that the diodes' global route leaves on the guides, which stop the detailed
  # router (DRT-0352) although the first route took the same guides
  foreach net [$block getNets] {
    set kept {}
    set congested 0
    foreach guide [$net getGuides] {
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
        [$guide isConnectedToTerm]]
      if {[$guide isCongested]} {
        set congested 1
      }
    }
    if {!$congested} {
      continue
    }
    $net clearGuides
    foreach entry $kept {
      lassign $entry layer via_layer box jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/6_final_antennas.rpt

# Fill again
filler_placement $fill_cells
global_connect
check_placement -verbose
# Give each output port's net the port's name. A channel buffer in front of a port left the port on a new net
# and the old net with the port's name, which the written netlist turns into a loop.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set named [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $named ne "NULL" && $named ne $net} {
    $named rename "[$net getName]_input"
    $net rename [$bterm getName]
    puts "eco: net of port [$bterm getName] renamed"
  }
}
save_stage 6_final
write_def $build_dir/6_final.def
step "saved"

# Report the routed result on fresh parasitics. The session is in shift mode by now, and reading the functional
# constraints over those of shift mode leaves a few slacks off, so the functional mode is judged at sign-off.
exec env ECO_EXTRACT=6_final [info nameofexecutable] -exit -no_init -threads [ord::thread_count] [info script] \
  >@ stdout 2>@ stderr
foreach corner [dict keys $capacitance_scale] {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
puts "eco: shift mode after routing"
report_eco_timing
step "done"
