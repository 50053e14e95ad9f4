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
  set_routing_layers -signal $signal_layers
}

proc save_stage {name} {
  global build_dir
  puts "flow: writing $name"
  write_db $build_dir/$name.odb
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Give the far clock sinks of each net a buffer of their own. The tree builder leaves a few registers on long
# branch wires, whose clock pins then see several times the slew of a leaf.
proc repair_clock_sinks {} {
  global clock_sink_slew clock_cluster_diameter clock_sink_buffer
  set far_sinks [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property $pin slew_max] > $clock_sink_slew} {
      dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }

  # Group the sinks of a net by distance and buffer each group at its centre
  set count 0
  dict for {net pins} $far_sinks {
    while {[llength $pins] > 0} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] first_x first_y
      set group {}
      set rest {}
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        if {abs($x - $first_x) + abs($y - $first_y) <= [um $clock_cluster_diameter]} {
          lappend group [list $pin $x $y]
        } else {
          lappend rest $pin
        }
      }
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
      set loads [lmap entry $group {lindex $entry 0}]
      set names [list -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count]
      if {[llength $loads] > 1} {
        lappend names -net $net
      }
      insert_buffer -buffer_cell $clock_sink_buffer -load_pins $loads -location $location {*}$names
      incr count
      set pins $rest
    }
  }
  puts "flow: $count clock sink buffers for [dict size $far_sinks] nets"
}

# Split the loads of each net over the fanout limit into groups behind buffers of their own. repair_design
# leaves the nets into SRAM mask pins at their full fanout.
proc split_fanout {} {
  global max_fanout fanout_buffer
  set count 0
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $max_fanout || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    set placed {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend placed [list $pin $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first $max_fanout} {
      set group [lrange $placed $first [expr {$first + $max_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
      insert_buffer -buffer_cell $fanout_buffer -net [get_full_name $net] \
        -load_pins [lmap entry $group {lindex $entry 0}] -location $location \
        -buffer_name fanout_split_$count -net_name fanout_split_net_$count
      incr count
    }
  }
  puts "flow: $count buffers split nets over a fanout of $max_fanout"
}
