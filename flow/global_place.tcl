# Palette-EP global placement

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 4_spares

# Start revision B from revision A's placement, with each band and the macro rows between them scaled to their
# height in revision B, so that its units keep revision A's arrangement
set start_options {}
if {$revision eq "B"} {
  set block [ord::get_db_block]
  set locations [open $build_dir/1_synth.locations]
  set bounds [revision_b_bounds [gets $locations]]
  set seeded 0
  while {[gets $locations line] >= 0} {
    lassign $line name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    $inst setLocation $x [revision_b_y $y $bounds]
    $inst setPlacementStatus PLACED
    incr seeded
  }
  close $locations
  puts "global_place: $seeded cells start from their place in revision A"
  set start_options -skip_initial_place
}

# Place
global_placement -density $place_density -routability_driven {*}$start_options
report_design_area

# Pull each register that lies within 10 um of the reach of the spare groups of its clock, or beyond it, to 30 um
# inside it, towards the nearest group, which leaves room for legalization. The pilot FIFO's synchronizers drift
# towards its read side, in one build 430 um east of the sample_clk groups, where a change could find no spare
# flop of their clock. Pulled to 10 um inside, legalization and repair left two of them 152 um away.
set pull_limit [um [expr {$spare_reach - 10.0}]]
set pull_reach [um [expr {$spare_reach - 30.0}]]
set pulled 0
foreach clock {fabric_clk sample_clk} {
  set groups [lmap place [spare_table $revision] {
    if {[lindex $place 2] ne $clock} {
      continue
    }
    set place
  }]
  foreach register [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [box_centre_x $box]
    set y [box_centre_y $box]
    set distance -1
    foreach group $groups {
      lassign $group group_x group_y
      set length [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$distance < 0 || $length < $distance} {
        set distance $length
        set nearest $group
      }
    }
    if {$distance <= $pull_limit} {
      continue
    }
    lassign $nearest group_x group_y
    set scale [expr {double($pull_reach) / $distance}]
    $inst setLocation [expr {int($group_x + ($x - $group_x) * $scale - ([$box xMax] - [$box xMin]) / 2)}] \
      [expr {int($group_y + ($y - $group_y) * $scale - ([$box yMax] - [$box yMin]) / 2)}]
    puts [format "global_place: %s pulled from %.1f um of a %s spare group" [$inst getName] \
      [ord::dbu_to_microns $distance] $clock]
    incr pulled
  }
}
puts "global_place: $pulled registers pulled within [ord::dbu_to_microns $pull_reach] um of a spare group of their clock"

save_stage 5_1_global_place
