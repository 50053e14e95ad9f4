# Palette-EP stage setup

set build_dir $::env(BUILD_DIR)
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/settings_route.tcl

package require json
set design_file [open $::env(PROJECT_DIR)/design.json]
set design_data [json::json2dict [read $design_file]]
set macros [dict get $design_data macros]
close $design_file

proc read_timing_views {{corners slow}} {
  global platform_dir sram_views macros corner_views
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    lassign [dict get $corner_views $corner] cell_view sram_view
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    foreach macro $macros {
      read_liberty {*}$option $sram_views/lib/${macro}_$sram_view.lib
    }
  }
}

proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp {not found|no valid objects} $messages]} {
    error "flow: $sdc names an object that does not exist"
  }

  # Time the reset pins too, which OpenSTA leaves out by default and sign-off checks
  sta::set_recovery_removal_checks_enabled 1
}

proc open_stage {name {corners slow} {sdc ""}} {
  global build_dir func_sdc platform_dir signal_layers
  puts "flow: opening $name"
  read_db $build_dir/$name.odb
  read_timing_views $corners
  read_constraints [expr {$sdc eq "" ? $func_sdc : $sdc}]
  source $platform_dir/setRC.tcl
  set_estimate_rc $corners
  set_routing_layers -signal $signal_layers
}

# Set the signal layers' RC for the estimates at each corner
proc set_estimate_rc {corners} {
  global estimate_capacitance estimate_resistance estimate_signal_capacitance estimate_signal_resistance
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    dict for {layer capacitance} [dict get $estimate_capacitance $corner] {
      set_layer_rc {*}$option -layer $layer -resistance [dict get $estimate_resistance $layer] \
        -capacitance $capacitance
    }
    set_wire_rc {*}$option -signal -resistance $estimate_signal_resistance \
      -capacitance [dict get $estimate_signal_capacitance $corner]
  }
}

proc save_stage {name} {
  global build_dir scan_flop_cell
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g[0-9]+_flop_[01]$} [$inst getName]] && [[$inst getMaster] getName] ne $scan_flop_cell} {
      error "flow: a repair sized [$inst getName] to [[$inst getMaster] getName]"
    }
  }
  puts "flow: writing $name"
  write_db $build_dir/$name.odb
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Find the centre of a group of instance pins, as a location in microns
proc group_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# Size up the buffers that drive register clock pins whose slew is over the limit, one size of the list a pass,
# then give the pins that are still over it a buffer of their own (repair_clock_sinks). Each leaf of the planned
# tree drives up to 8 registers, and a buffer added in front of some of them adds a whole stage, about 0.23 ns at
# the slow corner, to a leaf that the tree had balanced (run 24's skew of 0.494 ns); a larger leaf keeps its
# stages and arrives a little earlier. After each pass the parasitics are renewed by the caller's script. Returns the
# number of new leaves and buffers that repair_clock_sinks added.
proc repair_clock_slew {slew_limit sizes refresh radius buffer_cell prefix} {
  set resized 0
  for {set pass 1} {$pass < [llength $sizes]} {incr pass} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set size [lsearch -exact $sizes [[[$driver getInst] getMaster] getName]]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        dict set drivers [[$driver getInst] getName] [lindex $sizes [expr {$size + 1}]]
      }
    }
    if {![dict size $drivers]} {
      break
    }
    dict for {name cell} $drivers {
      if {![replace_cell $name $cell]} {
        error "flow: cannot size $name to $cell"
      }
    }
    incr resized [dict size $drivers]
    puts "flow: pass $pass sized up [dict size $drivers] clock buffers"
    uplevel 1 $refresh
  }
  puts "flow: $resized clock buffers sized up for clock pins over $slew_limit ns"
  set count [repair_clock_sinks $slew_limit $radius $buffer_cell $prefix]
  if {$refresh ne ""} {
    match_copied_stages $sizes
  }
  return $count
}

# A copied stage drives one new leaf where its original drove a full net, so its group arrives early (run 47, a
# trial on revision B: two groups 0.07 ns ahead of every other register). Size each highest copy down, a size of
# the list a pass, while its group arrives more than clock_sink_match_margin ahead of the registers on the leaves
# that its original drives. Both sides are timed on the placement estimate, since the new nets have no global
# route yet and the global-route estimate gave them no wire (in run 47 that sized three copies down to
# sg13g2_buf_2 and left one group 0.03 ns behind the latest registers). Without a refresh script (the ECO, on
# extracted parasitics) the copies keep their masters.
proc match_copied_stages {sizes} {
  global clock_sink_copies clock_sink_match_margin
  set block [ord::get_db_block]
  set open $clock_sink_copies
  set resized 0
  for {set pass 1} {$pass < [llength $sizes] && [llength $open] > 0} {incr pass} {
    estimate_parasitics -placement
    set still {}
    foreach entry $open {
      lassign $entry copy_name group sibling_net_name
      set reference {}
      foreach iterm [[$block findNet $sibling_net_name] getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects [get_nets [[$output getNet] getName]] -filter "direction == input"] {
          lappend reference [get_property $pin arrival_max_rise]
        }
      }
      if {[llength $reference] == 0} {
        puts "flow: $copy_name has no registers on the leaves beside its original"
        continue
      }
      set target [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]
      set arrival [tcl::mathfunc::max {*}[lmap pin $group {get_property $pin arrival_max_rise}]]
      set copy [$block findInst $copy_name]
      set size [lsearch -exact $sizes [[$copy getMaster] getName]]
      if {$arrival < $target - $clock_sink_match_margin && $size > 0} {
        if {![replace_cell $copy_name [lindex $sizes [expr {$size - 1}]]]} {
          error "flow: cannot size $copy_name to [lindex $sizes [expr {$size - 1}]]"
        }
        incr resized
        lappend still $entry
      }
      puts [format "flow: pass %d, %s group at %.3f ns, the registers beside at %.3f ns, %s" $pass $copy_name \
        $arrival $target [[$copy getMaster] getName]]
    }
    set open $still
  }
  puts "flow: $resized sizes taken down on copied clock stages"
}

# Give the far register clock pins of each net a leaf of their own, one for each group of pins within a radius.
# The tree builder leaves a few registers on long leaf wires, whose clock pins then see several times the slew of
# a leaf. Where the leaf's input net has a load to spare, the new leaf hangs beside the old one on that net and
# keeps the branch's stage count. Where it is full, the stages above the leaf are copied from the nearest net up
# the branch that has a load to spare, at most clock_sink_copy_levels of them, so that the group still keeps the
# branch's stage count; the copies take the masters of the stages that they copy. The highest copy sits on its
# original, so that the net above gains a pin and no wire, and the others on the line from there to the group.
# Only where no such net is found is the new leaf a buffer after the leaf, a stage more (run 43's revision B: 18
# such buffers on 5 nets put their registers 0.13 ns behind the rest and the skew at 0.502 ns; run 46: 4 of them,
# 0.415 ns). Macro clock pins keep the lead that the tree gave them.
proc repair_clock_sinks {slew_limit radius buffer_cell prefix} {
  global clock_cluster_size clock_sink_copy_levels clock_sink_copies
  set block [ord::get_db_block]
  set far_sinks [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && [get_property $pin slew_max] > $slew_limit} {
      dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }

  # Group the sinks of a net by distance, and choose for each group the net that its new branch hangs on, with
  # the stages to copy above its leaf, or a buffer after the leaf
  set count 0
  set beside {}
  set after {}
  set added [dict create]
  dict for {net pins} $far_sinks {
    set leaf [[[$block findNet $net] getFirstOutput] getInst]
    while {[llength $pins] > 0} {
      lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found first_x first_y
      set group {}
      set rest {}
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {abs($x - $first_x) + abs($y - $first_y) <= [um $radius]} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set branch [spare_branch $leaf $added $clock_cluster_size $clock_sink_copy_levels]
      if {[llength $branch] > 0} {
        lassign $branch input stages
        dict incr added $input
        lappend beside [list $count $net $input $stages $group]
      } else {
        lappend after [list $count $net $group]
      }
      incr count
      set pins $rest
    }
  }

  # Insert the buffers first, since the resizer refuses to work on parasitics that a netlist edit made stale
  foreach entry $after {
    lassign $entry number net group
    set names [list -buffer_name ${prefix}_buffer_$number -net_name ${prefix}_net_$number]
    if {[llength $group] > 1} {
      lappend names -net $net
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $group -location [group_centre $group] {*}$names
  }
  set copies 0
  set clock_sink_copies {}
  foreach entry $beside {
    lassign $entry number net input stages group
    lassign [group_centre $group] x y
    set x [um $x]
    set y [um $y]
    set pin_iterms [lmap pin $group {sta::sta_to_db_pin $pin}]
    if {[llength $stages] > 0} {
      lassign [[lindex $stages 0] getLocation] top_x top_y
    }
    set level 0
    foreach stage $stages {
      incr level
      set share [expr {double($level - 1) / [llength $stages]}]
      set copy [odb::dbInst_create $block [$stage getMaster] ${prefix}_${level}_buffer_$number]
      set output [odb::dbNet_create $block ${prefix}_${level}_net_$number]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $output
      $copy setLocation [expr {int($top_x + ($x - $top_x) * $share)}] [expr {int($top_y + ($y - $top_y) * $share)}]
      $copy setPlacementStatus PLACED
      set input $output
      incr copies
      if {$level == 1} {
        lappend clock_sink_copies [list [$copy getName] $group [[[[lindex $stages end] findITerm X] getNet] getName]]
      }
    }
    set new_leaf [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${prefix}_buffer_$number]
    set output [odb::dbNet_create $block ${prefix}_net_$number]
    $output setSigType CLOCK
    [$new_leaf findITerm A] connect $input
    [$new_leaf findITerm X] connect $output
    foreach iterm $pin_iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $new_leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $new_leaf setPlacementStatus PLACED
  }

  # Remove the old leaves whose sinks have all moved, which the detailed router would find without a guide
  set emptied 0
  foreach entry $beside {
    set old_net [$block findNet [lindex $entry 1]]
    if {$old_net eq "NULL" || [clock_net_loads $old_net {}] > 0} {
      continue
    }
    odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
    odb::dbNet_destroy $old_net
    incr emptied
  }
  puts "flow: $count clock sink buffers for [dict size $far_sinks] nets, [llength $beside] of them beside their leaf\
    with $copies stages above copied, $emptied old leaves left without sinks removed"
  return $count
}

# The input loads of a net, with those that a repair has planned to add (a dict by net)
proc clock_net_loads {net added} {
  set loads [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# The input net of a buffer (pins A and X), or NULL for any other cell
proc buffer_input_net {inst} {
  if {[$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}

# Walk up a clock branch from a leaf to the first net with a load to spare under the fanout limit, through at
# most max_levels buffers above the leaf. Returns {net stages}, the stages being the buffers between that net and
# the leaf, highest first, or an empty list where the walk meets a full net at its limit, a cell other than a
# buffer, or a net without a driver.
proc spare_branch {leaf added fanout_limit max_levels} {
  set stages {}
  set inst $leaf
  for {set level 0} {$level <= $max_levels} {incr level} {
    set input [buffer_input_net $inst]
    if {$input eq "NULL"} {
      return {}
    }
    if {[clock_net_loads $input $added] < $fanout_limit} {
      return [list $input $stages]
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set stages [linsert $stages 0 $inst]
  }
  return {}
}

proc is_antenna_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Split the loads of each net of one signal type over the fanout limit into groups behind buffers of their own,
# ordered by x, antenna diodes aside. repair_design leaves the nets into SRAM mask pins at their full fanout, and
# the tree builder can give a clock root more branches than the Liberty limit allows.
proc split_fanout {sig_type buffer_cell buffer_prefix net_prefix} {
  global max_fanout
  set count 0
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne $sig_type} {
      continue
    }
    set placed {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[is_antenna_diode [$iterm getInst]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $pin $x]
    }
    if {[llength $placed] <= $max_fanout} {
      continue
    }
    set placed [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
    for {set first 0} {$first < [llength $placed]} {incr first $max_fanout} {
      set group [lrange $placed $first [expr {$first + $max_fanout - 1}]]
      insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins $group \
        -location [group_centre $group] -buffer_name $buffer_prefix$count -net_name $net_prefix$count
      incr count
    }
  }
  puts "flow: $count buffers split [string tolower $sig_type] nets over a fanout of $max_fanout"
  return $count
}

# Run a script with the scan enables released from case analysis. buffer_ports and repair_design skip constant
# nets, so under the functional case analysis they would leave scan_en on every flop unbuffered and the scan_out
# ports on their gates.
proc with_scan_enables_free {script} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  uplevel 1 $script
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

proc box_centre_x {box} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
proc box_centre_y {box} { return [expr {([$box yMin] + [$box yMax]) / 2}] }

# Find the macro rows between the bands and the central channel between the corner banks
proc macro_rows {} {
  set block [ord::get_db_block]
  set low [um 100000]
  set high 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match *u_corner_bank* $name]} {
      set low [expr {min($low, [$box yMin])}]
    }
    if {[string match *u_map_bank* $name]} {
      set high [expr {max($high, [$box yMax])}]
    }
    if {[string match *u_corner_bank1* $name]} {
      set channel_low [$box xMax]
    }
    if {[string match *u_corner_bank2* $name]} {
      set channel_high [$box xMin]
    }
  }
  return [list $low $high $channel_low $channel_high]
}

# Drive the pins of each net that lie across the macro rows from a buffer in the central channel. Global route
# does not find the channel from the far ends of the bands and takes such nets over the SRAMs, where Metal4 is
# all supply pins and every wire shorts. A clock net gets a stronger buffer. An output port keeps its own net,
# so there the driver and the near pins move to the buffer's input instead. Clock nets are left alone and only
# counted when the tree exists, since a buffer added then would unbalance it.
proc buffer_channel_crossings {prefix clocks_too} {
  global channel_buffer channel_clock_buffer
  set block [ord::get_db_block]
  lassign [macro_rows] rows_low rows_high channel_low channel_high
  set channel_x [expr {($channel_low + $channel_high) / 2}]
  set count 0
  set clock_crossings 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }

    # Collect the terminals as {term port band}, with the driver apart
    set driver {}
    set loads {}
    set x_values {}
    set terms {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend terms [list $iterm 0 [$iterm isOutputSignal] [box_centre_x $box] [box_centre_y $box]]
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend terms [list $bterm 1 [expr {[$bterm getIoType] eq "INPUT"}] [box_centre_x $box] [box_centre_y $box]]
    }
    foreach entry $terms {
      lassign $entry term port drives x y
      lappend x_values $x
      set band [expr {$y > $rows_high ? "A" : ($y < $rows_low ? "B" : "")}]
      if {$drives} {
        set driver [list $term $port $band]
      } else {
        lappend loads [list $term $port $band]
      }
    }
    if {$driver eq {} || [lindex $driver 2] eq ""} {
      continue
    }
    if {[tcl::mathfunc::min {*}$x_values] < $channel_high && [tcl::mathfunc::max {*}$x_values] > $channel_low} {
      continue
    }
    set far {}
    set port_far 0
    foreach load $loads {
      if {[lindex $load 2] ni [list "" [lindex $driver 2]]} {
        lappend far [lindex $load 0]
        set port_far [expr {$port_far || [lindex $load 1]}]
      }
    }
    if {[llength $far] == 0 || ($port_far && [lindex $driver 1])} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && !$clocks_too} {
      incr clock_crossings
      puts "flow: clock net [$net getName] crosses the macro rows after the tree"
      continue
    }

    # Insert the buffer in the channel, spread along it
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set master [[ord::get_db] findMaster [expr {$clock ? $channel_clock_buffer : $channel_buffer}]]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$count]
    set other [odb::dbNet_create $block ${prefix}_net_$count]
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
    $buffer setLocation $channel_x [expr {$rows_low + ($count % 90) * [um 4.2]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "flow: $count nets buffered in the channel, $clock_crossings clock nets left across the macro rows"
  return $clock_crossings
}

# Buffer each SRAM output at its pin when its loads lie far off
proc buffer_sram_outputs {} {
  global sram_output_reach sram_output_buffer
  set block [ord::get_db_block]
  set count 0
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
      insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $sram_output_buffer \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name sram_output_buffer_$count -net_name sram_output_net_$count
      incr count
    }
  }
  puts "flow: $count SRAM outputs buffered at their pins"
}

# The SRAM input pins that want a diode of their own: every input on a net that a cell other than a tie cell
# drives, clock pins too. A tie cell's own diffusion sits beside the pin that it holds.
proc sram_diode_pins {} {
  set pins {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
        [$inst getITerms]] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

# Put an antenna diode beside each SRAM input pin that wants one, just outside the macro's halo and facing the
# pin, on the pin's net. The SRAMs' LEF gives each input's gate and its own wire, but the kit's rule counts the
# SRAM's wiring inside the macro, which check_antennas does not see, and a driver joins the pin only through the
# metal that reaches it: a net that climbs to Metal4 on its way to the pin leaves the pin's Metal2 and Metal3
# unprotected (the kit's antenna deck, rule 7.1 Ant.b). A diode joined on the pin's own side protects every
# layer from the one that joins it. The caller legalizes the diodes and connects their supplies. Returns the count.
proc place_sram_diodes {halo} {
  global sram_diode_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $sram_diode_cell]
  if {$master eq "NULL"} {
    error "flow: no master $sram_diode_cell for the SRAM diodes"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set count 0
  foreach iterm [sram_diode_pins] {
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [box_centre_x $pin]
    set y [box_centre_y $pin]
    # The pin's edge is the nearest of the macro's four
    set distances [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
      [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
    set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    switch $side {
      south { set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]] }
      north { set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]] }
      west { set location [list [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]] }
      east { set location [list [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]] }
    }
    set diode [odb::dbInst_create $block $master sram_diode_$count]
    $diode setLocation {*}$location
    $diode setOrient R0
    $diode setPlacementStatus PLACED
    [$diode findITerm [lindex [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]] connect [$iterm getNet]
    incr count
  }
  puts "flow: $count antenna diodes placed beside SRAM input pins"
  return $count
}

# Report how far each SRAM input pin that wants a diode lies from the nearest diode on its net, after
# legalization. Returns the farthest distance in microns, or -1 where a pin has no diode on its net.
proc report_sram_diodes {} {
  set farthest 0
  set bare {}
  foreach iterm [sram_diode_pins] {
    lassign [$iterm getAvgXY] found x y
    set nearest -1
    foreach load [[$iterm getNet] getITerms] {
      if {[is_antenna_diode [$load getInst]]} {
        set box [[$load getInst] getBBox]
        set distance [expr {abs([box_centre_x $box] - $x) + abs([box_centre_y $box] - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest < 0} {
      lappend bare [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } elseif {$nearest > $farthest} {
      set farthest $nearest
    }
  }
  puts [format "flow: %d SRAM input pins with no diode on their net, the farthest diode %.1f um from its pin" \
    [llength $bare] [ord::dbu_to_microns $farthest]]
  if {[llength $bare] > 0} {
    puts "flow: SRAM input pins with no diode: [join [lrange $bare 0 9] {, }]"
    return -1
  }
  return [ord::dbu_to_microns $farthest]
}

# Pair revision A's band and macro row bounds with revision B's, from the first line of revision A's cell places
proc revision_b_bounds {header} {
  lassign [macro_rows] rows_low rows_high
  set core [[ord::get_db_block] getCoreArea]
  lassign $header a_rows_low a_rows_high a_bottom a_top
  return [list [list $a_bottom [$core yMin]] [list $a_rows_low $rows_low] [list $a_rows_high $rows_high] \
    [list $a_top [$core yMax]]]
}

# Scale a y of revision A to revision B, each band and the macro rows to their own height
proc revision_b_y {y bounds} {
  foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
    lassign $low a_low b_low
    lassign $high a_high b_high
    if {$y <= $a_high} {
      break
    }
  }
  return [expr {int($b_low + ($y - $a_low) * double($b_high - $b_low) / ($a_high - $a_low))}]
}

# Read the spare group places of the settings in dbu, with each group's clock
proc spare_table {revision} {
  global spare_places
  set groups {}
  foreach place [dict get $spare_places $revision] {
    lassign $place x y clock
    lappend groups [list [um $x] [um $y] [expr {$clock eq "" ? "fabric_clk" : $clock}]]
  }
  return $groups
}
