# Palette-EP timing ECO on the routed design

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
open_stage 6_5_fill $corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Extract, and scale the capacitance for each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_5_fill.spef
set spef_text [read [set spef_file [open $build_dir/6_5_fill.spef]]]
close $spef_file
dict for {corner scale} $capacitance_scale {
  set scaled [open $build_dir/6_5_fill_$corner.spef w]
  puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef_text]
  close $scaled
  read_spef -corner $corner $build_dir/6_5_fill_$corner.spef
}
unset spef_text
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note where every cell stands, to find what the repair moves
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew, setup and hold
repair_design
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" -max_passes 50
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# Drop the wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}

# Drop the wires at the SRAM pins and the ports too. The router's pin-access jogs there are not orthogonal, and a
# second detailed route stops on them (DRT-1010).
if {[dict size $touched] > 0} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set removed [expr {[dict size $before] - [llength [$block getInsts]]}]
puts "eco: [dict size $touched] nets to route again"

# Route the changes, if any
if {[dict size $touched] > 0 || $removed != 0} {
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }

  # Give every net new guides. The incremental route stalls on the blocked SRAM pin tiles, as in the global route
  # stage.
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion
  detailed_route -output_drc $build_dir/reports/6_final_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $build_dir/reports/6_final_antennas.rpt

# Fill again
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final
write_def $build_dir/6_final.def
