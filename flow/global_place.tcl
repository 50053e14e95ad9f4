# Palette-EP global placement

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 4_grid

# Start revision B from revision A's placement, with each band and the macro rows between them scaled to their
# height in revision B, so that its units keep revision A's arrangement
set start_options {}
if {$revision eq "B"} {
  set block [ord::get_db_block]
  lassign [macro_rows] rows_low rows_high
  set core [$block getCoreArea]
  set locations [open $build_dir/1_synth.locations]
  lassign [gets $locations] a_rows_low a_rows_high a_bottom a_top
  set bounds [list [list $a_bottom [$core yMin]] [list $a_rows_low $rows_low] [list $a_rows_high $rows_high] \
    [list $a_top [$core yMax]]]
  set seeded 0
  while {[gets $locations line] >= 0} {
    lassign $line name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
      lassign $low a_low b_low
      lassign $high a_high b_high
      if {$y <= $a_high} {
        break
      }
    }
    $inst setLocation $x [expr {int($b_low + ($y - $a_low) * double($b_high - $b_low) / ($a_high - $a_low))}]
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

save_stage 5_1_global_place
